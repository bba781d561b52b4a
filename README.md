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

The routed top of run r18, drawn by `make top-figure`: eight tiles in two rows
around the feeder band with its seven SRAMs, and the scan wires on M7 over the
lower tiles to the south edge. The routed tile is shown in
doc/figures/tile_route.png.

## Release 1.2

Release 1.2 is release 1.1 with the cluster buffer's drain mended, so that
a cycle in which the matcher cannot take a word costs the drain that cycle
alone (specification, section 5.1), and with its top laid out again. The
tile does not change. The bench's boundaries run goes on with a backlog
test, which checks every gap between trigger words at 16 cycles with every
input always valid and measures the interval over 2,400 events. The cause
and the fix are given in the run record of r18.

Run r18 (record in runs/r18_cluster_drain_rebuild.rst) built both levels
from an empty build folder on a new machine at commit a51fcd2 (the tile
from 69e4f0a, whose tile inputs are the same), and `make signoff
SIGNOFF_RECORD=--record` then ran every sign-off step on that build at
commit eb5a571, which changes only tests and documents after a51fcd2:
all 39 lines passed, `SIGNOFF PASS` at both levels. `signoff run --release`
on that build, in folders of their own, then gave the following verdicts.

| Level | Release verdict | Signed off |
|---|---|---|
| `p0f_tile` | SIGNOFF PASS, 28 checks pass | yes |
| `p0f_top` | SIGNOFF PASS, 30 checks pass | yes |

Both levels of release 1.2 are signed off. Each release run followed the
recorded run on the same build (record check 15 of 15).

Release 1.1 (run r15, commit f8942d9) is the previous signed-off release.
The hand-off views of both levels are built by `make` into build/views/ and
described in doc/integration.rst.

## Mass window ECO (deferred)

The MASS_WINDOW register (offset 0x014, reset 0x0000FFFF; specification,
section 8.1) was begun as an ECO on release 1.1's routed top and is
deferred. Its patches (eco/window/), stage scripts (flow/window.mk,
flow/window_stages.mk, flow/window_*.tcl, scripts/window_cones.py,
scripts/draw_window.tcl) and sign-off configuration
(signoff/p0f_top-window.toml and its frozen table) stay in the tree but
outside the build and CI; they run at commit 69e4f0a, where `make
window-handoff` applies them to release 1.1's top. Release 1.2 replaces
that top, so the ECO would have to be made again on release 1.2's routed
database.

![Cells of the window ECO](doc/figures/window_cells.png)

The feeder band of r17's placed ECO database (7_1_window_place, not routed)
with only the 922 cells that the ECO added, drawn by `make window-figure
WINDOW_FIGURE_STAGE=7_1_window_place` at commit fe8710e.

The ECO is not signed off. Its function checks passed on the patched RTL
of release 1.1 (bench, coverage 100%, mutants 29 of 30 and 18 of 20, the
four-state run). In run r17 (record in runs/r17_window_eco_route.rst,
commit fe8710e) its placement added 922 cells (goal at most 2,046) with no
released cell moved, and its detailed route of the 1,643 changed nets ended
clean after 28 passes, but the routed and extracted top read setup
-3,423.6 ps at SS: its global route, which counts the released wires as
obstacles, sent new nets that cross the SRAM columns over the upper tiles
(16 new nets of 55 to 119 fF). Its last repair then crashed (signal 11 in
the global router's callback on a cell swap), so no final database was
written. signoff/pending lists each of its checks with that figure. Open,
for when the ECO is taken up again: the detailed route with no layer
adjustment (commit 6180561; at global route it kept the nets into
`u_regfile.mass_window[0]` between their pins, 45,615 um of route in place
of 69,112 um), the repair's crash, and every sign-off check and own script
on its final database.

## Targets and results

The table below gives each target of the specification against its figure
from run r18 (record in runs/r18_cluster_drain_rebuild.rst), whose `make
signoff SIGNOFF_RECORD=--record` ran at commit eb5a571 on the levels built
at 69e4f0a (tile) and a51fcd2 (top). Figures marked *flow* come from the
project's own OpenROAD reports or scripts, the others from `signoff`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Event interval | 16 cycles | 16.00 (`FIGURE event_interval_cycles`, workload and backlog runs); 16.0000 cycles per event and every gap 16 over the backlog run's 2,400 events | r18, eb5a571 | met |
| Testbench | every run passes | 12 of 12 runs at each level | r18, eb5a571 | met |
| Gate-level runs | every run from every start | 24 of 24 at each level, synthesized and final netlists | r18, eb5a571 | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | r18, eb5a571 | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 at each level | r18, eb5a571 | met; the survivor, the matcher's `head_record_q` reset constant, argued unobservable |
| Pair latency | identical, at most 26 cycles | 11 cycles for every pair (*flow*) | r18, eb5a571 | met |
| Tile setup at SS, 941 ps | slack >= 0 | +86.5 ps | r18, eb5a571 | met |
| Tile hold at FF | slack >= 0 | +5.0 ps | r18, eb5a571 | met |
| Top setup at SS | slack >= 0 | +9.1 ps | r18, eb5a571 | met |
| Top hold at FF | slack >= 0 | +9.4 ps | r18, eb5a571 | met |
| Scan enable in shift | slack >= 0 at 10 ns, every corner | tile +3,204 ps, top +3,435 ps at SS | r18, eb5a571 | met |
| Flat timing, both levels | every mode and corner | func setup +1.9 ps at SS (`u_tile_1` `list_data[75]` to a clone of `u_merge.order1_q[1][4]`), hold +5.6 ps at FF; shift setup +2,332.1 ps at SS, hold +5.6 ps at FF (*flow*) | r18, eb5a571 | met |
| Stage balance | within 150 ps of the tightest | 102.3 ps spread, p11 +94.8 to p05 +197.1 ps (*flow*) | r18, eb5a571 | met |
| Flop fanout | at most 24 loads after routing | tile 21, top 24 (*flow*) | r18, eb5a571 | met |
| SLVT share | at most 32% | tile 12.4%, top 11.5% (*flow*) | r18, eb5a571 | met |
| Clock-pin slew at TT | 60 ps | tile 29.0 ps, top 42.2 ps | r18, eb5a571 | met |
| Port skew at SS | 5% of the period (47.05 ps) | tile 14.3 ps, top 22.3 ps, 0 of 918 registers over (19.2 ps at TT, 17.6 ps at FF) | r18, eb5a571 | met |
| Static IR drop | 1% tile, 2% top | tile 0.24%, top 1.69% (VDD) and 1.61% (VSS) | r18, eb5a571 | met |
| Power on the workload | figure only | tile 4.45 mW, top 89.9 mW, of which the tiles and SRAMs 77.5 mW (estimate) | r18, eb5a571 | figure only |
| Tile outline | near 1:1.2, 62% start | 63.504 x 76.140 um (4,835 um2), 1.199, 62.3% | r18, eb5a571 | met |
| Top floorplan | channels at most 10 um, die about 290 x 215 um | 9.072 um, die 283.824 x 214.920 um | r18, eb5a571 | met |
| Top utilization | not set | 43.7% of the free area (*flow*) | r18, eb5a571 | figure only |
| Routing | no overflow, no violations | tile 0 and 0, top 0 and 0 | r18, eb5a571 | met |
| Scan | chains of at most 512 flops, full scan | tile 8 chains, 342 to 457; top 12 own chains, 510 to 512 flops on `clk` and 124 on `axi_clk`; shift passes through all 76 chains, 28,984 flops (*flow*) | r18, eb5a571 | met |
| Sizes | size check: at most 1.5 times `cells` (52,000 and 34,000), buffers and ties aside | tile 18,871 and top 33,127 logic cells against 78,000 and 51,000 (synthesized 20,418 and 36,439 with buffers) | r18, eb5a571 | met |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27 checks pass), top PASS (29 checks pass) | r18, eb5a571 | met |
| Own checks | every `make signoff` line passes | all 39 lines pass (38 PASS; 1 N/A, since the project's SDCs set no clock slew limit of their own) | r18, eb5a571 | met |
| Window ECO | SIGNOFF PASS of its own configuration | not run since r17 (setup -3,423.6 ps on its routed top, no final database) | r17, fe8710e | deferred (signoff/pending) |

The power figures are sign-off's, on the workload of the testbench, and the
top's includes the seven SRAMs by their typical-only model, so it is an
estimate. The top's IR analysis counts 3 mW more for each SRAM on top of that.

Nothing of release 1.2 stands in signoff/pending; its rows are the
deferred window ECO's. Sign-off judges a port register by its clock arrival
midway between early and late against the mean of those midpoints; the flow
measures the same and mends the port registers (a register more than 25 ps
from the mean moves to a leaf of its own clock head nearer the mean) and
split leaves (a leaf over 55 ps of clock-pin slew at SS gives its far
registers a buffer of their own) at the tree stage, at global route and in
the ECO, which also counts the first flop of each scan chain. In r18 the
ECO moved three port registers, the farthest (`threshold_y[5]`) from
+77.8 to +4.3 ps.

Known weaknesses, none of them failing:

- The tree stage and global route still leave the scan inputs out of their
  port registers (port_registers in flow/top_common.tcl); only the ECO adds
  the eight chain heads. r18 rebuilt the top with release 1.1's flow
  unchanged, so this remains.
- The tree stage and global route read the SDC before their parasitics, so
  the register that port budgets count from is chosen without wires there
  (the routed sessions read in sign-off's order).
- The ECO repairs hold on estimated parasitics of the nets that it changes;
  r15 needed its slew repair held to the limits to keep that estimate close.
- The top's setup margin at SS is 9.1 ps, against the tile's 86.5 ps, and
  the routed top read only +1.4 ps before the ECO. Flat timing across the
  hierarchy reads +1.9 ps at SS, from a tile's `list_data` to the merge.
- The top's final report (flow/final_report.tcl) loads both corners in one
  session, where OpenSTA gives each tile its SS insertion delay at FF too, so
  its FF clock latency reads 362.9 ps at `u_tile_1` instead of 339.3 ps at a
  register. Slack is not affected; the integration notes take the top's
  clock spread from one session per corner.
- No bench run checks the AXI4-Lite response bound (specification, section
  10: valid sampled at edge H+5 at the latest). It was measured by a
  simulation probe of release 1.2's RTL that is not part of the repository.
- The backlog test works out its trigger words in the testbench itself
  rather than from the reference model, and its events use one amplitude
  and even strips only.

In the `make signoff` of r18 every own check passed and each rejected its
bad input: scan shift through all 76 chains (28,984 flops), the four-state
run, the proof of the top's RTL against its synthesized netlist (5,250
registers by name, 2 by function), flat timing in both modes at SS, TT and
FF, pair latency, utilization and the final reports of both levels (stage
balance, flop fanout, SLVT share). The make took 61 minutes and ran no
stage.

## RTL freeze

The RTL is frozen at commit 29921e1, whose only change was to arm the
assertions after reset, so that gate-level runs from a random start pass.
Coverage (90% of lines and branches at each level) is checked in CI. A later
RTL change needs a reason from a report, a review or a failing test. The
cluster path mend of release 1.2 (commits 41b80f4 and a51fcd2) is the one
such change, for the backlog test that fails on the frozen RTL. At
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
| Yosys | the own proof of the top's RTL against its synthesized netlist, and the netlists that the deferred window ECO compares |
| Z3 | the deferred window ECO's proof that a register's next state is unchanged by the patch |
| Verilator, Icarus Verilog | testbench, scan-shift and four-state simulations |
| KLayout | GDS streaming and layout pictures |
| Python 3 | the reference model, its case generator and the own checks' scripts |

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model tests, the four-state run, bench, coverage and mutants at both levels, both levels through placement with their floorplan and constraint checks, early sign-off on both placed databases, and scan shift through every chain |
| `make tile-place`, `make top-place` | a level through detailed placement, in build/LEVEL/ |
| `make tile-route`, `make tile-finish` | a level through routing, and to its GDS (`top-` likewise) |
| `make` | the hand-off views of both levels in build/views/ |
| `make signoff` | every level rebuilt and signed off, with the project's own checks |
| `make records RUN=rNN` | the build's lists of clones and column copies into runs/ |

CI (`bash .ci/run`) runs 13 steps. It passed all 13, with an empty HOME, on
a clean clone of commit 080ea0c (758 s, lock items of both levels passed;
the commits after it change only the README), and before that of d87f737
(749 s), 7f1da40 (807 s) and eb5a571 (978 s, beside the sign-off
run of r18, where the top's lock item read N/A because the clone's link to
the lock folder was made after the step had started). d87f737 lets the
bench's +then= test use the same test table as the run's own test; r18's
sign-off ran the bench before it, with the same runs and checks.

build/ is a link to a folder under /var/cache on the development machines and
a plain folder elsewhere. Every stage reruns when the content of its inputs
changes.
