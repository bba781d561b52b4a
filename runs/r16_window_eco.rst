=======================================================
r16: release 1.1 from an empty build, mass window ECO
=======================================================

r16 rebuilt release 1.1 and then made the mass window change as an ECO on
the released top. In a fresh clone of commit 843428b, with build/ linked to
a new, empty folder, ``make signoff`` took the tile and the top from
synthesis to their hand-off views and ran every sign-off step: all 39 lines
passed, ``SIGNOFF PASS`` for the tile (28 checks) and the top (30 checks),
in 3 hours 2 minutes. The top's final netlist, DEF and chain list are
identical to r15's, and so are its figures.

The ECO's commits were then pulled into the same clone, and ``make signoff
SIGNOFF_RECORD=--record`` ran again in the same build folder: the release's
stages were reused, since their inputs' content had not changed, and the
ECO's stages ran for the first time, followed by every sign-off step of
both releases.

@RESULTS@

1 The change
============

MASS_WINDOW (offset 0x014, CFG, reset 0x0000FFFF) clears every trigger-word
entry whose distance from the reference mass is above the window
(specification, section 8.1). The patch (eco/window/rtl.patch) adds the
register to the register file and tests each level-2 entry of the merge
against the window in the level-3 selection cycle (p0f_merge_near), so that
the third level selects entries that are already cleared. The tile does not
change.

2 How the ECO was found to work
===============================

The stages were first tried on r15's database, which r16 reproduces, in the
development build. Each trial below decided part of the flow.

==============================  ==========================================  ==================================
Trial                           Finding                                     What followed
==============================  ==========================================  ==================================
Cones by structure              The patched synthesis restructured logic    Registers are compared by 16,384
                                that the patch does not touch: 3,913 sinks  random patterns, and a sink whose
                                differed, 30,916 cone cells                 structure differs but whose
                                                                            patterns agree is proved by z3
                                                                            (3,834 proved unchanged)
Compare behind the selection    The window compare, a ripple of 16 carry    p0f_merge_near, a two-level sum
                                stages behind the level-3 selection, read   of products, tests each level-2
                                -1,325.5 ps at global route, -566.6 ps      entry before a second join
                                after repair                                selects it; -117.2 ps before the
                                                                            repair, +41.5 ps after
Repair on placement estimates   Released paths read up to 56 ps of hold     The released top's extracted
                                and 64 ps of setup off; the repair sized    parasitics are read for its nets;
                                274 released cells, which the stage put     setup then read +7.8 ps (the
                                back                                        release's) and no cell was put
                                                                            back
Repair with the global route    Wire buffers over a tile lay beyond the     Wire buffers are brought into the
open                            legaliser inside the timing repair          band before the timing repair
                                (DPL-0036, wire11826)
Route keeping released wires    The router stopped after 7 minutes on       Every signal wire is routed again
                                u_front.u_peak_y.map_q[0][34]/SE, a pin     on its guides, as in the release's
                                without an access point (DRT-1231)          ECO
Incremental route from an       The new nets were routed as if no other     The stage routes the whole top
empty grid                      net used the grid (5% of the tracks); the   first, with its global route
                                detailed route had 32,074 violations in     stage's settings
                                its first pass and 1,400 after nine
==============================  ==========================================  ==================================

The first three trials ran on the RTL before p0f_merge_near. The mutants of
the first patch showed one survivor (the fourth level-2 entry of a half with
bit 14 of its mass stuck at 0), which a new case in the ``window_cuts`` run
now catches.
