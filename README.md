# Irenax-P0F

Irenax-P0F is the two-photon neutral-pion finder of one detector quadrant of a
photon trigger processor. It finds the peaks of two preshower strip planes,
matches them with calorimeter clusters into photon records, evaluates the
invariant mass of every photon pair of an event and reports the four pairs
nearest a programmed reference mass in a 128-bit trigger word, one event every
16 cycles. It is built in ASAP7 at 1.0625 GHz (941 ps) as two levels: the tile
`p0f_tile`, hardened once and placed eight times, and the top `p0f_top`, which
holds the front end, seven SRAMs, the broadcast, the merge and the AXI4-Lite
slave.

![Routed top](doc/figures/top_route.png)

The routed top of run r13, drawn by `make top-figure`: eight tiles in two rows
around the feeder band with its seven SRAMs, and the scan wires on M7 over the
lower tiles to the south edge. The routed tile is shown in
doc/figures/tile_route.png.

## Release 1.0

Release 1.0 is the clean build r13: both levels built from an empty build
folder with the flow of commit 8b89d34 and checked by `make signoff` at commit
e766ded, which changes no stage input. `signoff run --release` on that build
gave the following verdicts.

| Level | Release verdict | Signed off |
|---|---|---|
| `p0f_tile` | SIGNOFF PASS, 28 checks pass | yes |
| `p0f_top` | SIGNOFF FAIL, 29 checks pass, clocks fails | no |

The tile is signed off. The top is not: its clocks check fails on port skew
and on the slew of one clock pin, an item of the design (not of the tool)
that stands in signoff/pending and is described below. Every other check of
the top passes, among them slack in both modes at SS, TT and FF, electrical,
ir, drc, lvs, equiv, rtl, gatesim, coverage and mutants. The hand-off views
of both levels are built by `make` into build/views/ and described in
doc/integration.rst.

## Targets and results

The table below gives each target of the specification against its figure
from run r13, the clean build of both levels (record in
runs/r13_clean_build_signoff.rst). Both levels were built from an empty build
folder with the flow of commit 8b89d34, and `make signoff
SIGNOFF_RECORD=--record` ran on that build at commit e766ded, which changes no
stage input. Figures marked *flow* come from the project's own OpenROAD
reports or scripts, the others from `signoff`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Event interval | 16 cycles | 16.00 (`FIGURE event_interval_cycles`) | r13, e766ded | met |
| Testbench | every run passes | 12 of 12 runs at each level | r13, e766ded | met |
| Gate-level runs | every run from every start | 24 of 24 at each level, synthesized and final netlists | r13, e766ded | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | r13, e766ded | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 at each level | r13, e766ded | met; two survivors argued unobservable |
| Pair latency | identical, at most 26 cycles | 11 cycles for every pair (*flow*) | r13, e766ded | met |
| Tile setup at SS, 941 ps | slack >= 0 | +86.5 ps | r13, 8b89d34 | met |
| Tile hold at FF | slack >= 0 | +5.0 ps | r13, 8b89d34 | met |
| Top setup at SS | slack >= 0 | +17.6 ps | r13, 8b89d34 | met |
| Top hold at FF | slack >= 0 | +5.3 ps | r13, 8b89d34 | met |
| Scan enable in shift | slack >= 0 at 10 ns, every corner | tile +3,204 ps, top +3,611 ps at SS | r13, 8b89d34 | met |
| Flat timing, both levels | every mode and corner | func setup +17.6 ps at SS, hold +5.3 ps at FF; shift setup +2,182.6 ps at SS, hold +5.3 ps at FF (*flow*) | r13, e766ded | met |
| Stage balance | within 150 ps of the tightest | 102.3 ps spread, p11 +94.8 to p05 +197.1 ps (*flow*) | r13, 8b89d34 | met |
| Flop fanout | at most 24 loads after routing | tile 21, top 24 (*flow*) | r13, 8b89d34 | met |
| SLVT share | at most 32% | tile 12.4%, top 10.4% (*flow*) | r13, 8b89d34 | met |
| Clock-pin slew at TT | 60 ps | tile 29.0 ps, top 70.3 ps at 1 of 5,738 pins | r13, 8b89d34 | open at the top |
| Port skew at SS | 5% of the period (47.05 ps) | tile 14.3 ps, top 57.5 ps at 3 of 918 registers (48.1 ps at TT) | r13, 8b89d34 | open at the top |
| Static IR drop | 1% tile, 2% top | tile 0.24%, top 1.69% (VDD) and 1.61% (VSS) | r13, 8b89d34 | met |
| Power on the workload | figure only | tile 4.45 mW, top 89.9 mW, of which the SRAMs 41.9 mW (estimate) | r13, 8b89d34 | figure only |
| Tile outline | near 1:1.2, 62% start | 63.504 x 76.140 um (4,835 um2), 1.199, 62.3% | r13, 8b89d34 | met |
| Top floorplan | channels at most 10 um, die about 290 x 215 um | 9.072 um, die 283.824 x 214.920 um | r13, 8b89d34 | met |
| Top utilization | not set | 43.1% of the free area (*flow*) | r13, e766ded | figure only |
| Routing | no overflow, no violations | tile 0 and 0, top 0 and 0 | r13, 8b89d34 | met |
| Scan | chains of at most 512 flops, full scan | tile 8 chains, 342 to 457; top 12 own chains, 510 to 512 with every copy; shift passes through all 76 (*flow*) | r13, e766ded | met |
| Sizes | size check: at most 1.5 times `cells` (52,000 and 34,000), buffers and ties aside | tile 18,871 and top 32,774 logic cells against 78,000 and 51,000 (synthesized 20,418 and 36,063 with buffers) | r13, 8b89d34 | met |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27 checks pass); top OPEN, 28 checks pass, clocks open | r13, e766ded | open at the top |

The power figures are sign-off's, on the workload of the testbench, and the
top's includes the seven SRAMs by their typical-only model, so it is an
estimate. The top's IR analysis counts 3 mW more for each SRAM on top of that.

The one open item stands in signoff/pending. The top's clocks check fails on
port skew (57.5 ps at SS against 47.05 ps, at 3 of 918 port registers, worst
`u_regfile.mismatch_count_q[11]`, the last flop of a scan chain, which drives
`scan_out[70]` in func mode) and on the slew of one clock pin (70.3 ps at TT
against 60 ps, at a register that the tree builder hung 77 um from its leaf
buffer). The r13 tree stage balanced only the registers of functional ports.
Commit 636232c makes it balance the registers of every port but the scan
inputs and enable, and gives a register far from its leaf buffer a buffer of
its own. Run r14 built the top with it as far as the routed, finished
database: the tree stage read the port registers at -11.6 to +26.3 ps, but
routing took `u_regfile.cal_write_data[9]` to +54.5 ps in the flow's own
extracted reading, so the fix is not enough and the item stays open. The port
registers' spread has to be mended on routed parasitics. The stages of the top
at this commit differ from those that built r13.

`make signoff` on r13 gave 38 of its 39 summary lines PASS or N/A; the one
FAIL is the top's sign-off run above. Every own check passed: scan shift
through all 76 chains, the four-state run, the proof of the top's RTL against
its synthesized netlist, flat timing in both modes at SS, TT and FF, pair
latency, utilization and the final reports (stage balance, flop fanout, SLVT
share), and each rejected its bad input. Sign-off's rtl check, open on r12,
passed on r13 with its default draw and with two others.

## RTL freeze

The RTL is frozen at commit 29921e1, whose only change was to arm the
assertions after reset, so that gate-level runs from a random start pass.
Coverage (90% of lines and branches at each level) is checked in CI. A later
RTL change needs a reason from a report, a review or a failing test. At
freeze the tile's die is 63.504 x 76.140 um (4,835 um2) at 62.3% starting
utilization, and the top's die is 283.824 x 214.920 um (60,999 um2): four
tile columns at a pitch of 72.576 um with 9.072 um channels, and a feeder
band of 60.48 um between the two rows of tiles (runs r06, r07 and r13).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: formats, arithmetic, resets, floorplan, budgets, scan plan |
| doc/interface.rst | ports, registers, responses and the outcome where requests meet |
| doc/design_review.rst | the review table with the test or run that covers each case |
| doc/integration.rst | hand-off views, clocks, resets, ports, scan, power and layers for chip integration |
| runs/README.rst | the table of runs, with a record of each run that decided something |
| signoff/pending | every open sign-off item with its figure |

## Tools

The project needs the installed tools listed below. `signoff` is the project's
sign-off command: only its SIGNOFF PASS at both levels signs the design off.

| Tool | Use |
|---|---|
| signoff | sign-off checks at both levels, configured in signoff/ |
| OpenROAD-flow-scripts ($FLOW_HOME) | synthesis (Yosys with read_slang) |
| OpenROAD | the project's own floorplan, grid, placement, clock tree, routing and ECO stages |
| Yosys | the own proof of the top's RTL against its synthesized netlist |
| Verilator, Icarus Verilog | testbench, scan-shift and four-state simulations |
| KLayout | GDS streaming and layout pictures |
| Python 3 | the reference model, its case generator and the own checks' scripts |

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model tests, bench, coverage and mutants at both levels, both levels through placement with their floorplan and constraint checks, early sign-off on both placed databases, and scan shift through every chain |
| `make tile-place`, `make top-place` | a level through detailed placement, in build/LEVEL/ |
| `make tile-route`, `make tile-finish` | a level through routing, and to its GDS (`top-` likewise) |
| `make` | the hand-off views of both levels in build/views/ |
| `make signoff` | every level rebuilt and signed off, with the project's own checks |
| `make records RUN=rNN` | the build's lists of clones and column copies into runs/ |

CI (`bash .ci/run`) passed all 13 of its steps on a clean clone of commit
2f5db79, in 976 s while other runs shared the machine.

build/ is a link to a folder under /var/cache on the development machines and
a plain folder elsewhere. Every stage reruns when the content of its inputs
changes.
