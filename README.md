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

The routed top (run r12, drawn by `make top-figure`): eight tiles in two rows
around the feeder band with its seven SRAMs, and the scan wires on M7 over the
lower tiles to the south edge. The routed tile is shown in
doc/figures/tile_route.png.

## Targets and results

The design is **not signed off**. The tile is: its whole `signoff` run ends
SIGNOFF PASS (26 checks pass, 8 are N/A) on the build of commit 946045b, run
again in `make signoff` at commit be5fd19 (run r06, figures unchanged).
The top was rebuilt as run r12 (flow of commit be5fd19) with a denser
M8/M9 grid, the broadcast's column copies on the scan chains, registers named
after the RTL and an ECO for the last hold miss. Its whole `signoff` run
passes 27 checks, among them slack, ir, electrical, drc, lvs, gatesim and
equiv, and two items stay open on the design (signoff/pending):

- clocks: port skew 48.3 ps at SS against 47.05 ps, at one of 919 port
  registers.
- rtl: 4,116 of 5,495 registers not shown equal to the RTL. The row is marked
  `tool:`, because the check pairs the top's register clones only on some
  seeds: the same layout with its clones folded into their originals passes
  on three seeds, and r11's layout passes on one seed and fails on two. No
  own check stands in for this proof yet. equiv and gatesim pass on the same
  netlist.

The RTL is frozen at commit 29921e1.

The table below gives each target of the specification against the latest
figure, the run that produced it (records in runs/) and the commit of that
run's inputs. Figures marked *flow* come from the project's own OpenROAD
reports or scripts, the others from `signoff`. CI passed all eleven of its steps on a
clean clone of commit e97e312 (27 minutes of steps).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Event interval | 16 cycles | 16.00 (`FIGURE event_interval_cycles`) | bench workload, 5baa065 | met |
| Testbench | every run passes | 12 of 12 top runs, 6 tile unit runs | CI, 5baa065 | met |
| Gate-level runs | every run from every start | 24 of 24 at each level, synthesized and final netlists | r06, r12 | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | CI, 5baa065 | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 at each level | CI, 5baa065 | met; two survivors argued unobservable |
| Pair latency | identical, at most 26 cycles | 11 cycles for every pair (*flow*) | r06, be5fd19 | met |
| Tile setup at SS, 941 ps | slack >= 0 | +84.9 ps | r06, 946045b | met |
| Tile hold at FF | slack >= 0 | +4.8 ps | r06, 946045b | met |
| Top setup at SS | slack >= 0 | +10.6 ps | r12, be5fd19 | met |
| Top hold at FF | slack >= 0 | +3.4 ps | r12, be5fd19 | met |
| Flat timing, both levels | every mode and corner | func setup +10.6 ps at SS, hold +3.4 ps at FF; shift hold +3.4 ps at FF (*flow*, `make signoff`) | r12, 61c3313 | met |
| Placed timing | within 5% of the period | tile +37.9 ps, top +0.9 ps | r06, r07 | met |
| Stage balance | within 150 ps of the tightest | 103.8 ps spread (*flow*) | r06, 946045b | met |
| Flop fanout | at most 24 loads after routing | tile 21, top 24 (*flow*) | r06, r12 | met |
| SLVT share | at most 32% | tile 12.4%, top 10.4% (*flow*) | r06, r12 | met |
| Clock-pin slew at TT | 60 ps | tile 29.8 ps, top 52.3 ps | r06, r12 | met |
| Port skew at SS | 5% of the period (47.05 ps) | tile 14.4 ps, top 48.3 ps at 1 of 919 registers | r06, r12 | open at the top |
| Static IR drop | 1% tile, 2% top | tile 0.24%, top 1.69% (VDD) and 1.61% (VSS) | r06, r12 | met |
| Tile outline | near 1:1.2, 62% start | 63.936 x 76.680 um, 1.199, 62.3% | r02, 09bd2c3 | met |
| Top floorplan | channels at most 10 um, die about 290 x 215 um | 9.072 um, die 283.824 x 214.920 um | r07, 5baa065 | met |
| Top utilization | not set | 37.0% of the free area (*flow*) | r12, be5fd19 | figure only |
| Routing | no overflow, no violations | tile 0 and 0, top 0 and 0 | r06, r12 | met |
| Scan | chains of at most 512 flops, full scan | tile 8 chains, 342 to 457; top 12 own chains, 510 to 512 with every copy; shift passes through all 76 (*flow*) | r06, r12 | met |
| Sizes | tile 26,000, top 17,000 cells (ceilings 52,000 and 34,000) | tile 20,418; top 36,063 synthesized, 32,774 without buffers and ties | r06, r07 | planned sizes corrected; top over its ceiling when buffers count |
| Sign-off | SIGNOFF PASS at both levels | tile PASS; top OPEN, 27 checks pass, clocks and rtl open | r06, r12 (61c3313) | open |

Open items stand in signoff/pending. `make signoff` was run whole for the
first time, on the builds of r06 and r12, and 36 of its 37 summary lines pass.
The one that fails is the top's sign-off run. Every own check passes,
including scan shift through all 76 chains, the four-state run, flat timing in
both modes at SS, TT and FF, and pair latency, and each rejects its bad input.
Three flat sessions were run again after a fix to the flat script, as the
record of r12 describes.

## RTL freeze

The RTL is frozen at commit 29921e1, whose only change was to arm the
assertions after reset, so that gate-level runs from a random start pass.
Coverage (90% of lines and branches at each level) is checked in CI. A later
RTL change needs a reason from a report, a review or a failing test. At
freeze the tile's outline is 63.936 x 76.680 um (4,902.6 um2) at 62.3%
starting utilization, and the top's die is 283.824 x 214.920 um (60,999 um2):
four tile columns at a pitch of 72.576 um with 9.072 um channels, and a feeder
band of 60.48 um between the two rows of tiles (runs r02 and r07).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: formats, arithmetic, resets, floorplan, budgets |
| doc/interface.rst | ports, registers, responses and the outcome where requests meet |
| doc/design_review.rst | the review table with the test or run that covers each case |
| doc/integration.rst | clocks, resets, ports, scan and power for chip integration |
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
| Verilator, Icarus Verilog | testbench, scan-shift and four-state simulations |
| KLayout | GDS streaming and layout pictures |
| Python 3 | the reference model and its case generator |

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model tests, bench, coverage and mutants at both levels, both levels through placement with their floorplan and constraint checks, early sign-off on both placed databases, and scan shift through every chain |
| `make tile-place`, `make top-place` | a level through detailed placement, in build/LEVEL/ |
| `make tile-route`, `make tile-finish` | a level through routing, and to its GDS (`top-` likewise) |
| `make` | the hand-off views of both levels in build/views/ |
| `make signoff` | every level rebuilt and signed off, with the project's own checks |

build/ is a link to a folder under /var/cache on the development machines and
a plain folder elsewhere. Every stage reruns when the content of its inputs
changes.
