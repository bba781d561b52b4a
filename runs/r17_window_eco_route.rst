===========================================================
r17: mass window ECO with reused gates, spread cells and an
incremental route
===========================================================

r17 ran the mass window ECO's stages again in r16's build folder (release
1.1 as r16 rebuilt it from an empty folder at commit 843428b), after three
changes to the ECO's stages that r16's route had asked for. The release's
stages were not run again, since their inputs' content had not changed.
The final run of the stages started at commit fe8710e with ``make
window-route``; its cones and placement stages ran to their end, and its
detailed route was still running when work stopped, so the ECO again has
no final database and is not signed off.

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
  that it adds or resizes, after a global route of the whole top for their
  guides.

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
(922 cells), r17                                  955, 799, 728, 660, see section 3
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
route passes                             about 5 to 9 minutes each, 12
                                         threads, 21 GB
=======================================  ==================================

After seven passes (799 left) the violations lay in two places again: 394
at x 110 to 140 um, y 77 to 90 um, the 7 um strip between the lower tiles and
the geometry SRAMs (their blockages begin at y 84.24 um), through which the
register file's new nets pass, and 402 at x 220 to 240 um, y 120 to 140 um,
under the lower left corner of tile 3. Most are shorts and end-of-line
spacing on M2 to M4, among released and new nets alike; no net has more
than 27.

4 What was not done
===================

- The route did not end: after the seventh pass it fell by about a tenth a
  pass,
  so the ECO's last repair, its hand-off views, its sign-off run with the
  frozen check, its own scripts on the final database and the picture of
  its final cells did not run; signoff/pending lists each. The four-state
  runs of the patched RTL ran (``make signoff-step-window-four-state
  signoff-step-window-four-state-no-reset`` at commit fe8710e): FOUR STATE
  PASS after 550 cycles, and the run without reset failed as it must.
- The next trials, in the order of their promise: a global route for the
  ECO with a larger adjustment on M2 to M4, so that the new nets' guides
  leave the strip under the SRAMs for the layers above them; no new cell
  in the strip and in the band's edge rows under a tile's pins; and a
  route budget of about two and a half hours for 30 passes.
- One ``make signoff`` from an empty build folder covering release 1.1 and
  the ECO did not run (r16's from empty covered release 1.1).
- The picture in doc/figures/window_cells.png is of r17's placed database
  (7_1_window_place), not of a final one.
