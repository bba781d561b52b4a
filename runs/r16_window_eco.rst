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

The ECO did not reach sign-off. Its function checks passed, its placement
stage ran clean, and its detailed route had not converged when work
stopped, so no final database (7_window) was written and none of its
sign-off checks or own scripts ran. The following table gives the ECO's
stages in r16 (commit f86bf93), from their reports.

=====================================  ====================================
Figure                                 r16
=====================================  ====================================
registers whose next state changes     118 (100 level-3 entries, 16 bits
                                       of the read data, error_q and
                                       locked_q)
registers added                        16 (MASS_WINDOW), on chains 64 to 74
input pins proved unchanged by z3      3,834
cone gates built (patch cells)         1,007 (1,023 with the registers)
gates swept, left without loads        645
cells added, repair included           1,130 (goal: at most 2,046)
repair buffers, hold buffers           89, 7
released cells resized                 0
setup at SS, placement estimates       +7.8 ps (the release's worst path)
hold at FF, placement estimates        -5.5 ps
first route pass, violations           31,543 (release: 23,625)
fourth pass, violations                2,824 (release: 387)
=====================================  ====================================

The release's figures that the ECO starts from are r15's, which r16
reproduced: setup +7.8 ps at SS, hold +10.1 ps at FF, port skew 34.6 ps at
SS (0 of 918 port registers over), and the clk chains 64 to 74 with 5,614
flops. With the ECO they hold 5,630.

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
                                after the design repair                     selects it: -117.2 ps after the
                                                                            design repair, +41.5 ps after the
                                                                            timing repair (global route
                                                                            estimates)
Repair on estimates for every   Released paths read -56.6 ps of setup       The released top's extracted
net                             (trig_word[69]) and -54.1 ps of hold        parasitics are read for its nets;
                                (awaddr_q[0] SI), which sign-off passes;    setup then read +7.8 ps (the
                                the repair sized 274 released cells,        release's) and no cell was put
                                which the stage put back                    back
Repair with the global route    Wire buffers over a tile lay beyond the     Wire buffers are brought into the
open                            legaliser inside the timing repair          band before the timing repair
                                (DPL-0036, wire11826)
Route keeping released wires    The router stopped after 7 minutes on       Every signal wire is routed again
                                u_front.u_peak_y.map_q[0][34]/SE, a pin     on its guides, as in the release's
                                without an access point (DRT-1231)          ECO
Incremental route from an       The incremental route's report counted 5%   The stage routes the whole top
empty grid                      of the tracks in use; the detailed route    first, with its global route
                                had 32,074 violations in its first pass     stage's settings; the first pass
                                and 1,400 after nine                        then had 32,191, so this was not
                                                                            the cause
Violations by place             After two passes (10,294 left), 1,512 lay   New cells take a site of padding
                                in one 20 x 10 um window at the register    on each side; the first pass then
                                file and about 1,900 at the merge, both on  had 31,543
                                released and new nets
==============================  ==========================================  ==================================

The first three trials ran on the RTL before p0f_merge_near. The mutants of
the first patch showed one survivor (the fourth level-2 entry of a half with
bit 14 of its mass stuck at 0), which a new case in the ``window_cuts`` run
now catches.

3 What was not done
===================

- The route did not converge (section 2), so the ECO's last repair, its
  hand-off views, the picture of its cells, its sign-off run with the
  frozen check and its own scripts on the final database did not run.
  signoff/pending lists each with that reason.
- The route stage routes every signal wire again, which is not an
  incremental route.
- Mutant survivors of the changed modules: a clock gate's test enable stuck
  at 0 (shows only in shift, where the analysis did not finish), and two
  register-file mutants that change the read-data register only when no
  read is answered (the interface does not specify it then).
- The trials in section 2 ran on r15's database in the development build,
  not in a clean clone.
- window_fix.tcl, the last repair on the extracted layout, was tried on a
  scratch copy of r16's placement routed for three passes only (8,930
  violations; setup read -3,821.6 ps on that unfinished route, hold
  +1.2 ps). With an incremental global route open, its repair stopped with
  RSZ-0074 (a net's route reached one of its four pins), twice: without and
  with a global route of the whole top first. It now repairs with no global
  route open and routes the whole top again afterwards; in its third trial
  the setup repair ran for about ten minutes on the 922 endpoints of that
  unfinished route without the error and was then stopped. The stage has
  not run to its end.
