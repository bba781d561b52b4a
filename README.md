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

The routed top of run r15, drawn by `make top-figure`: eight tiles in two rows
around the feeder band with its seven SRAMs, and the scan wires on M7 over the
lower tiles to the south edge. The routed tile is shown in
doc/figures/tile_route.png.

## Release 1.1

Release 1.1 is the build r15 (record in runs/r15_clean_build_clock_sinks.rst):
both levels built from an empty build folder by `make signoff
SIGNOFF_RECORD=--record`, started at commit dbbf4c4 and, after four changes
to the top's finish and ECO (two of those runs were stopped before their
end), ended at commit f8942d9, with each stage run again only where its
inputs' content had changed (the tile and the top through routing ran
once). `signoff run --release` on that build, in folders of
their own, gave the following verdicts.

| Level | Release verdict | Signed off |
|---|---|---|
| `p0f_tile` | SIGNOFF PASS, 28 checks pass | yes |
| `p0f_top` | SIGNOFF PASS, 30 checks pass | yes |

Both levels are signed off. The top's release run followed its recorded run
on the same build (record check 15 of 15 within 2%). The hand-off views of both levels are built by `make` into
build/views/ and described in doc/integration.rst. Release 1.0 (run r13)
signed off the tile only; its top failed the clocks check.

## Release 1.2: mass window ECO

Release 1.2 adds the MASS_WINDOW register (offset 0x014, reset 0x0000FFFF),
which clears every trigger-word entry further from the reference mass than
the window (doc/plan.rst, section 8.1; doc/interface.rst, section 2.1). It is
made as an ECO on release 1.1's routed top, 6_1_eco, and not by a rebuild:
rtl/, tb/, model/, constraints/ and the base flow are release 1.1's, and
eco/window/ holds the RTL, model and testbench patches that `make
window-sources` applies to a copy in build/eco/window/src/. The tile does
not change. The ECO's stages (flow/window_*.tcl, scripts/window_cones.py)
synthesize the patched RTL, find the registers whose next state changes
(118 register inputs and 16 new registers, proved by z3 for every other
input), build their fan-in cones in the released database, stopping at any
gate output that a released gate already computes (113 such outputs, each
proved equal by z3; 814 gates built), sweep the 567 gates left without
loads, put the 16 new registers on free places of the `clk` chains 64 to 74
and on `clk` leaves, spread the new cells over free sites with every
released cell locked (each in the nearest 5 um bin below 70% of its row
area and 18 signal pins a square micron), repair, route only the nets that
changed, keeping every other wire of the release, fill and write
build/eco/window/7_window. Its sign-off configuration is
signoff/p0f_top-window.toml, the top's limits with a frozen table
(signoff/p0f_top-window.frozen.toml, written by the placement stage).

![Cells of the window ECO](doc/figures/window_cells.png)

The feeder band of r17's placed ECO database (7_1_window_place, not routed)
with only the 922 cells that the ECO added, drawn by `make window-figure
WINDOW_FIGURE_STAGE=7_1_window_place` at commit fe8710e: the register
file's cones in the pocket between the geometry and gain SRAMs and below
them, and the merge's east of the event buffers, under tiles 2 and 3.

Release 1.2 is not signed off. In run r16 (record in
runs/r16_window_eco.rst), release 1.1 was rebuilt from an empty build
folder at commit 843428b by `make signoff`, and all 39 of its lines passed
again (`SIGNOFF PASS` at both levels, 28 and 30 checks). The ECO's function
checks pass (bench, coverage 100%, mutants 29 of 30 and 18 of 20, drawn
from the changed modules; four-state on the patched RTL). In run r17
(record in runs/r17_window_eco_route.rst) the ECO's stages ran again in
r16's build folder, started at commit fe8710e: the placed and repaired
database read setup +7.8 ps at SS (the release's worst path) and hold
-11.2 ps at FF on placement estimates, with 922 cells added against the
goal of at most 2,046, and the detailed route of the 1,643 changed nets,
with every other wire of the release kept, ended clean after 28 passes
(13,401 violations after the first, 0 after the last; 2 hours). But the
routed and extracted database reads setup -3,423.6 ps at SS (hold +3.9 ps
at FF): the global route gave new nets that cross the SRAM columns detours
over the upper tiles. The two nets into `u_regfile.mass_window[0]`, from
the register file's pocket between the geometry SRAMs to the register at
the merge (pins at y 97 to 111 um), have guides up to the die's top edge
(y 214.9 um), and 16 new nets came out at 55 to 119 fF, where the
release's largest net has 110 fF. The last repair (flow/window_fix.tcl, commit fc763cc)
then crashed in its first setup move (signal 11 in the global router's
callback on a cell swap). So the ECO's final database was not written, and
none of its sign-off checks or own scripts on the final database ran; each
stands in signoff/pending with that reason. Release 1.1 stays the
signed-off release.

Open for release 1.2, in the order that the next work takes them:

- The new nets that cross the SRAM columns. The ECO's global route counts
  the released wires as obstacles (M2 resource 398,027 against the
  release's 602,972), and with the top's layer adjustment of 0.10 on top it
  found the strips above and below the SRAM columns full and sent the
  crossing nets round over the tiles, with no overflow reported. With no
  adjustment, now the ECO's setting (eco/window/config.mk), the same
  placement's incremental route kept the two nets into
  `u_regfile.mass_window[0]` between their pins, and the changed nets took
  45,615 um of global route in place of 69,112 um. That was judged at
  global route only; the detailed route, the extraction and the last repair
  have not run with it.
- The last repair's crash (signal 11 in grt::GlobalRouter::addDirtyNet
  from repair_timing's SizeUpMove, with no incremental global route open in
  the script), and before it, in earlier trials, RSZ-0074 with one open.
- Then the ECO's hand-off views, its sign-off run with the frozen check and
  its own scripts (scan shift through every chain, flat timing, flop
  fanout, SLVT share, port register spread), none of which has run on a
  final database.
- Every route attempt so far first stopped on the same released flop's scan
  enable pin without an access point (DRT-1231); the route stage then
  starts again with that pin's net routed too, which costs about 8 minutes.
- One `make signoff` from an empty build folder that covers release 1.1 and
  the ECO together has not run.

## Targets and results

The table below gives each target of the specification against its figure
from run r15 (record in runs/r15_clean_build_clock_sinks.rst), whose final
`make signoff SIGNOFF_RECORD=--record` ran at commit f8942d9; the top's
sign-off step ran once more at f68629c, which only empties the pending list.
Figures marked *flow* come from the project's own OpenROAD reports or
scripts, the others from `signoff`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Event interval | 16 cycles | 16.00 (`FIGURE event_interval_cycles`) | r15, f8942d9 | met |
| Testbench | every run passes | 12 of 12 runs at each level | r15, f8942d9 | met |
| Gate-level runs | every run from every start | 24 of 24 at each level, synthesized and final netlists | r15, f8942d9 | met |
| Coverage | 90% lines and branches | 100% and 100% at both levels | r15, f8942d9 | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 at each level | r15, f8942d9 | met; two survivors argued unobservable |
| Pair latency | identical, at most 26 cycles | 11 cycles for every pair (*flow*) | r15, f8942d9 | met |
| Tile setup at SS, 941 ps | slack >= 0 | +86.5 ps | r15, f8942d9 | met |
| Tile hold at FF | slack >= 0 | +5.0 ps | r15, f8942d9 | met |
| Top setup at SS | slack >= 0 | +7.8 ps | r15, f8942d9 | met |
| Top hold at FF | slack >= 0 | +10.1 ps | r15, f8942d9 | met |
| Scan enable in shift | slack >= 0 at 10 ns, every corner | tile +3,204 ps, top +3,577 ps at SS | r15, f8942d9 | met |
| Flat timing, both levels | every mode and corner | func setup +7.8 ps at SS, hold +5.6 ps at FF; shift setup +2,140.9 ps at SS, hold +5.6 ps at FF (*flow*) | r15, f8942d9 | met |
| Stage balance | within 150 ps of the tightest | 102.3 ps spread, p11 +94.8 to p05 +197.1 ps (*flow*) | r15, f8942d9 | met |
| Flop fanout | at most 24 loads after routing | tile 21, top 24 (*flow*) | r15, f8942d9 | met |
| SLVT share | at most 32% | tile 12.4%, top 10.2% (*flow*) | r15, f8942d9 | met |
| Clock-pin slew at TT | 60 ps | tile 29.0 ps, top 40.7 ps | r15, f8942d9 | met |
| Port skew at SS | 5% of the period (47.05 ps) | tile 14.3 ps, top 34.6 ps, 0 of 918 registers over (24.4 ps at TT) | r15, f8942d9 | met |
| Static IR drop | 1% tile, 2% top | tile 0.24%, top 1.69% (VDD) and 1.61% (VSS) | r15, f8942d9 | met |
| Power on the workload | figure only | tile 4.45 mW, top 89.9 mW, of which the SRAMs 41.9 mW (estimate) | r15, f8942d9 | figure only |
| Tile outline | near 1:1.2, 62% start | 63.504 x 76.140 um (4,835 um2), 1.199, 62.3% | r15, f8942d9 | met |
| Top floorplan | channels at most 10 um, die about 290 x 215 um | 9.072 um, die 283.824 x 214.920 um | r15, f8942d9 | met |
| Top utilization | not set | 43.2% of the free area (*flow*) | r15, f8942d9 | figure only |
| Routing | no overflow, no violations | tile 0 and 0, top 0 and 0 | r15, f8942d9 | met |
| Scan | chains of at most 512 flops, full scan | tile 8 chains, 342 to 457; top 12 own chains, 510 to 512 with every copy; shift passes through all 76 (*flow*) | r15, f8942d9 | met |
| Sizes | size check: at most 1.5 times `cells` (52,000 and 34,000), buffers and ties aside | tile 18,871 and top 32,774 logic cells against 78,000 and 51,000 (synthesized 20,418 and 36,063 with buffers) | r15, f8942d9 | met |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (27 checks pass); top PASS (29 checks pass) | r15, f68629c | met |
| Release 1.1 rebuilt from an empty build | every `make signoff` line passes | all 39 lines pass; tile SIGNOFF PASS (28), top SIGNOFF PASS (30) | r16, 843428b | met |
| Window ECO: bench | every run passes | 12 release runs and 5 window runs on the patched RTL | CI of cb3bab2 | met |
| Window ECO: coverage | 90% lines and branches | 100% and 100% (1,005 lines, 408 branches) | CI of cb3bab2 | met |
| Window ECO: mutants of the changed modules | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | CI of cb3bab2 | met; three survivors argued unobservable |
| Window ECO: scan places | no chain over 512, no new scan port | chains 64 to 74 hold 5,630 flops in 5,632 places (*flow*) | r17, fe8710e | met at placement; no shift simulation yet |
| Window ECO: cells_added | at most 2,046 (twice the patch's 1,023 without reused gates) | 922 at placement (*flow*) | r17, fe8710e | figure at placement; not signed off |
| Window ECO: cells_moved | 0 | 0 released cells moved; 1 resized by the repair and given its master back (*flow*); the frozen check's six keeps passed on an earlier placement (trial on r15) | r17, fe8710e | not signed off |
| Window ECO: setup and hold | slack >= 0 | placed: setup +7.8 ps at SS, hold -11.2 ps at FF (estimates); routed and extracted: setup -3,423.6 ps, hold +3.9 ps (*flow*) | r17, fe8710e | open: detoured nets |
| Window ECO: four-state | the four-state run passes | FOUR STATE PASS after 550 cycles (patched RTL) | r17, fe8710e | met |
| Window ECO: routing | no violations | 0 router violations after 28 passes (13,401 after the first), 1,643 nets routed again (*flow*) | r17, fe8710e | met before the last repair; not signed off |
| Window ECO: sign-off | SIGNOFF PASS | not run: no final database | r17 | open (signoff/pending) |

The power figures are sign-off's, on the workload of the testbench, and the
top's includes the seven SRAMs by their typical-only model, so it is an
estimate. The top's IR analysis counts 3 mW more for each SRAM on top of that.

Nothing of release 1.1 stands in signoff/pending; its rows are the window
ECO's (Release 1.2). The top's clocks item of r13 (port skew
57.5 ps at SS, clock-pin slew 70.3 ps at TT) is closed in r15 at its cause.
Sign-off judges a port register by its clock arrival midway between early
and late against the mean of those midpoints; the flow now measures the
same, with the SDC helper's mean, and mends the port registers (a register
more than 25 ps from the mean moves to a leaf of its own clock head nearer
the mean) and split leaves (a leaf over 55 ps of clock-pin slew at SS gives
its far registers a buffer of their own) at the tree stage, at global route
and in the ECO. In r15 the tree stage left the worst register,
`u_regfile.cal_write_data[9]`, at +24.9 ps, global route found it at +47.2 ps
(as in r14) and moved it to +6.6 ps, and split one leaf of 101 ps. The ECO also counts the first flop of each
scan chain, which sign-off's functional mode times from its scan input.

Known weaknesses, none of them failing:

- The tree stage and global route still leave the scan inputs out of their
  port registers (port_registers in flow/top_common.tcl); only the ECO adds
  the eight chain heads. Changing the level's list reruns every stage of
  the top, so it waits for the next rebuild of the top.
- The tree stage and global route read the SDC before their parasitics, so
  the register that port budgets count from is chosen without wires there
  (the routed sessions now read in sign-off's order).
- The ECO repairs hold on estimated parasitics of the nets that it changes;
  r15 needed its slew repair held to the limits to keep that estimate close.
- The top's setup margin at SS is 7.8 ps, against the tile's 86.5 ps.

The top's sign-off run in the final `make signoff` of r15 (f8942d9) failed
only because the pending row stood with nothing under it. After the row was
removed (f68629c), the top's sign-off step ran again on the same build,
while the make's own checks were still running, and ended `SIGNOFF PASS
p0f_top: 29 passed`; the make's closing summary, written after it, read
"all 39 lines pass" (38 PASS, 1 N/A: the project sets no clock slew limit
of its own in its SDCs). Every own check passed: scan
shift through all 76 chains, the four-state run, the proof of the top's RTL
against its synthesized netlist, flat timing in both modes at SS, TT and FF,
pair latency, utilization and the final reports (stage balance, flop
fanout, SLVT share), and each rejected its bad input.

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
| Yosys | the own proof of the top's RTL against its synthesized netlist, and the netlists that the window ECO compares |
| Z3 | the window ECO's proof that a register's next state is unchanged by the patch |
| Verilator, Icarus Verilog | testbench, scan-shift and four-state simulations |
| KLayout | GDS streaming and layout pictures |
| Python 3 | the reference model, its case generator and the own checks' scripts |

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (the test command): model tests, bench, coverage and mutants at both levels and of the window ECO's patched RTL, both levels through placement with their floorplan and constraint checks, early sign-off on both placed databases, and scan shift through every chain |
| `make window-handoff` | the window ECO on the released top, to its views in build/eco/window/handoff/ |
| `make tile-place`, `make top-place` | a level through detailed placement, in build/LEVEL/ |
| `make tile-route`, `make tile-finish` | a level through routing, and to its GDS (`top-` likewise) |
| `make` | the hand-off views of both levels in build/views/ |
| `make signoff` | every level rebuilt and signed off, with the project's own checks |
| `make records RUN=rNN` | the build's lists of clones and column copies into runs/ |

CI (`bash .ci/run`) runs 14 steps since the window ECO added its function
step (the patched model's tests, and lock, design, bench, coverage and
mutants of signoff/p0f_top-window.toml). It passed all 14 on clean clones
of commit cb3bab2 (1,107 s), 8fb305e (1,060 s), fc763cc (1,412 s, beside
other work) and c7487cd (1,280 s), with an empty HOME; the later commits
change only the window ECO's stage settings and documents, which CI does
not run.

build/ is a link to a folder under /var/cache on the development machines and
a plain folder elsewhere. Every stage reruns when the content of its inputs
changes.
