======================================================================
r17: mass window ECO, reused gates, spread cells, incremental route
======================================================================

r17 ran the mass window ECO's stages again in r16's build folder (release
1.1 as r16 rebuilt it from an empty folder at commit 843428b), after three
changes to the ECO's stages that r16's route had asked for. The release's
stages were not run again, since their inputs' content had not changed.
The final run of the stages started at commit fe8710e with ``make
window-route``: its cones and placement stages ran, its detailed route
ended with no violations after 28 passes, and its routed database read
setup -3,423.6 ps at SS, from new nets that the global route had sent
round over the upper tiles. The last repair, at commit fc763cc (which
changes only that stage), crashed in its first setup move. So the ECO
again has no final database and is not signed off.

1 What changed since r16
========================

- **Reused gates** (scripts/window_cones.py). A cone now stops at a gate
  output whose function a gate of the released database already computes:
  equal under the 16,384 patterns, and then proved equal by z3, one query
  each. A candidate that z3 refuses is built, and the cones are walked
  again. Gates that the released netlist (6_1_eco.v) no longer has, and
  buffers, are not candidates. The place stage now connects the cone
  inputs before the sweep, so that a reused gate keeps its new loads.
- **Spread cells** (spread_cells in flow/window_common.tcl). Each new cell
  goes to the nearest 5 um bin of the band in which the cells, new ones
  included, take at most 70% of the row area and 18 signal pins a square
  micron of it (the released top has 15.1 in its median bin and 18.6 at
  the 90th percentile), within 12 bins of its pins' centre.
- **Incremental route** (route_nets in flow/window_common.tcl). Only the
  nets of new cells and the released nets that lost or gained pins lose
  their wires; every other net keeps the release's. When the router stops
  on a pin without an access point (DRT-1231), that pin's net is written to
  a list and the stage ends with status 3; make runs it again in a fresh
  process, with the listed nets routed again too. A second route in the
  same session is not used: in a trial it did not read the design again
  and began from the first route's violations (8,976 at its start).
  The last repair (flow/window_fix.tcl) routes only the nets of the cells
  that it adds or resizes (section 5).

2 Trials
========

Each line is one route of this session, from its log. Passes are the
router's iterations, counted from the first (iteration 0).

==================================  ============  ======================================
Placement and route                 Commit        Violations after each pass
==================================  ============  ======================================
r16's placement (1,130 cells),      ba8c9b9, a    16,846, 4,950, 3,848, 2,579; stopped
released wires kept                 first route   (scratch copy of r16's 7_1 database)
                                    script
Reused gates, area limit only       73b804e       12,574, 3,688, 3,089, 2,009, 1,799;
(920 cells)                                       stopped
Reused gates, area and pin limits   fe8710e       13,401, 3,043, 2,495, 1,416, 1,172,
(922 cells), r17                                  955, 799, 728, 660, 500, 291, 170,
                                                  71, 45, 44, 44, 7, 7, 2, 2, 2, 1, 1,
                                                  1, 1, 1, 1, 0
==================================  ============  ======================================

For comparison, r16's route of every signal wire on its placement had
31,543 after the first pass and 2,824 after four, and the release's own
route had 23,625 and 387, and none after ten.

With the area limit alone, the violations after three passes lay in two
places: 656 in a 10 x 10 um window at x 220 to 230 um, y 130 to 140 um,
where 156 new cells of 5.5 signal pins each had found room among sparse
released cells next to the band's upper edge (26 pins a square micron
there, against the released top's 90th percentile of 18.6), and 455 at
x 130 to 140 um, y 80 to 90 um, where no new cell lies. The pin limit
took the first place to 367 after two passes (from 751); the second place
stayed.

3 r17 figures
=============

From the stages' reports in build/eco/window/reports (7_0_cones.rpt,
7_1_window_place.rpt) and the route's log (7_2_window_route.log).

=======================================  ==================================
Figure                                   r17 (commit fe8710e)
=======================================  ==================================
registers whose next state changes       118 inputs, as in r16
registers added                          16 (MASS_WINDOW)
input pins proved unchanged by z3        3,834
released gate outputs reused             113 (1 candidate refused by z3)
cone gates built                         814 (r16: 1,007)
patch cells, cones and registers         830 (r16: 1,023)
gates swept, left without loads          567 (r16: 645)
cells spread away from their centre's    547 of 830
bin
cells added, repair included             922 (goal: at most 2,046)
released cells resized by the repair     1, given its master back
setup at SS, placement estimates         +7.8 ps (the release's worst path)
hold at FF, placement estimates          -11.2 ps (TNS -19.4 ps), on a new
                                         register's scan input
nets without wires at the route's start  1,642, then 1,643 with the net of
                                         the pin without access point
first route attempt                      stopped on
                                         u_front.u_peak_y.map_q[0][34]/SE
                                         (DRT-1231) about 5 minutes into its
                                         first pass, as in every trial
cones and placement stage time           72 s and 379 s
route passes                             28, to no violations; 1 h 56 min of
                                         routing, 2 h 0 min for the stage,
                                         12 threads, 24 GB at its peak
routed wire length, vias                 495,565 um, 569,717
routed, extracted: setup at SS           -3,423.6 ps (TNS -160,092.0 ps),
                                         u_regfile.mass_window[0] D
routed, extracted: hold at FF            +3.9 ps
new nets over 50 fF                      16, from 55 to 119 fF (the
                                         release's largest net: 110 fF)
=======================================  ==================================

After seven passes (799 left) the violations lay in two places again: 394
at x 110 to 140 um, y 77 to 90 um, the 7 um strip between the lower tiles and
the geometry SRAMs (their blockages begin at y 84.24 um), through which the
register file's new nets pass, and 402 at x 220 to 240 um, y 120 to 140 um,
under the lower left corner of tile 3. Most are shorts and end-of-line
spacing on M2 to M4, among released and new nets alike; no net has more
than 27.

4 Why the routed top misses setup
=================================

The worst path runs from ``cal_write`` through three new gates and a wire
buffer into ``u_regfile.mass_window[0]``/D, with 110.7 and 114.4 fF on its
last two nets (87.4 fF on the output of ``cal_write``) and 3.2 ns of slew
at the register. The register and the NAND2 two gates ahead of it sit near
the merge (x 177, y 110 to 111 um), where the register's output has its
loads, and the AO21 between them in the register file's pocket between the
geometry SRAMs (x 124, y 97 um). The
guides of the two nets between them reach from x 72 to 211 um and from y 77
to 215 um, the die's top edge, on M1 to M7: the global route took them up
through the upper tiles and back. It reported no overflow. The ECO's global
route counts the released wires as obstacles: its M2 resource was 398,027
against 602,972 in the release's own global route, and the strips above
and below the SRAM columns, through which the release's own nets cross,
had no room left in its view. 16 new nets came out over 50 fF.

A global route of the whole top on the routed database routes nothing
(``have_routes`` is already true; in a trial it took 3 s and printed
nothing), so the stages' global route before the incremental one only
opens it; the incremental route then routes the changed nets with the
released wires as obstacles.

5 The last repair
=================

window_fix.tcl (commit fc763cc) read the routed database and its
extracted parasitics, found 973 setup endpoints (worst -3,423.6 ps) and
crashed in its first move: signal 11 in grt::GlobalRouter::addDirtyNet,
called from the global router's database callback on the swap of a cell's
master (rsz SizeUpMove). No incremental global route was open in the
script. Two changes of that stage ran in no route: its new nets' guides
from an incremental global route opened after a whole-top one (a trial on
the released top gave a new buffer's output net 3 guides, and none without
the whole-top route), and the nets that the route stage's last violations
name routed again (r17's route kept one or two spacing violations to VSS
for nine passes before it cleared them).

6 What was not done
===================

- The ECO's final database was not written (section 5), so its hand-off
  views, its sign-off run with the frozen check, its own scripts on the
  final database and the picture of its final cells did not run;
  signoff/pending lists each. The four-state runs of the patched RTL ran
  (``make signoff-step-window-four-state
  signoff-step-window-four-state-no-reset`` at commit fe8710e): FOUR STATE
  PASS after 550 cycles, and the run without reset failed as it must.
- A trial after r17, at global route only: the placement stage run again
  with no layer adjustment (``LAYER_ADJUSTMENTS`` of 0 on M2 to M7, in a
  scratch folder, at commit 15748dc, on r15's released top, which r16
  reproduces, and r17's cones) gave the same placement (the same list of
  changes and the same frozen table), and its incremental route kept the two nets into
  ``u_regfile.mass_window[0]`` between their pins (guides within x 124 to
  177 um, y 86 to 130 um) and took 45,615 um for the changed nets, against
  69,112 um with 0.10. The ECO's settings now take no adjustment. No
  detailed route has run with it.
- The next trials: the detailed route and the last repair with that
  setting; a check of every new net's guide box against its pins ahead of
  the detailed route; each MASS_WINDOW register placed with its input logic
  in the register file, so that one net a bit crosses the SRAM columns
  instead of two; and the crash above.
- One ``make signoff`` from an empty build folder covering release 1.1 and
  the ECO did not run (r16's from empty covered release 1.1).
- The picture in doc/figures/window_cells.png is of r17's placed database
  (7_1_window_place), not of a final one.
