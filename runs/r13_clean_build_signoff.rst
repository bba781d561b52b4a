====================================================
r13: clean build of both levels and the closing run
====================================================

r13 rebuilt both levels from an empty build folder with the flow of commit
8b89d34: ``make signoff-build`` in a fresh clone of that commit, with build/
linked to a new, empty folder, took the tile and then the top from
synthesis to their hand-off views, the top's ECO included. ``make signoff
SIGNOFF_RECORD=--record`` then ran in the same clone at commit e766ded,
which changes no stage input, so no stage ran again and every check ran on
the databases of that build. The stages used 4 threads, the routers 12.

1 What changed since r12
========================

The flow of r13 differs from r12's in four ways.

- Port registers in the top's clock tree. In r12, ``u_merge.order1_valid_q``
  hung on a leaf whose branch from the level-5 buffer carried ten leaves
  (34.5 fF, 49 ps of slew), 62 ps for the leaf buffer against about 45 ps
  elsewhere. The tree stage read it 35 ps after the mean of all ``clk``
  registers, and routing and the ECO took it to 48.3 ps against 47.05 ps.
  The tree stage now moves every register on a port path that is more than
  15 ps from the mean to the nearby leaf (within 30 um) whose registers are
  clocked nearest the mean, timing each try. The spread is reported after the
  tree, at global route, after routing, after the ECO and in the final
  report.
- Scan enable timing. The shift SDCs no longer hold ``scan_en`` by case
  analysis, so sign-off's shift mode times its transitions at the 10 ns
  shift clock at SS, TT and FF, within the 5 ns port budget. The flow's
  multicycle on ``scan_en`` became five ``clk`` cycles (two ``axi_clk``
  cycles into ``axi_clk`` registers), at most 4.24 ns inside a level, which
  is within the 4.97 ns that sign-off leaves.
- Flow code. The scan stitch, views, shift hold, global route and final
  report scripts serve both levels, and the procedures that clone, broadcast
  and the RTL-name step shared sit once in flow/common.tcl. The clone and
  broadcast stages write a list of every copy (runs/r13_*.csv).
- Flavours. The finish keeps every register LVT (one flop of r12 went SLVT
  in its slew pass), and its flavour session reads 6_final, where r12's
  settings named the ECO's database, which does not exist at that stage.

2 Build
=======

The tile took 24 minutes of stages, its router 12 threads. The top took 59
minutes to its routed database and 33 more for the ECO, whose full reroute
ended with 0 violations. No stage failed. The copies that the clone and
broadcast stages made are listed in runs/r13_tile_clones.csv (169),
runs/r13_top_clones.csv (285) and runs/r13_top_broadcast_copies.csv (201),
copied by ``make records RUN=r13``. Their slack columns are the stage's own
reading at placement, before the clock tree's repair, so a few clones of the
matcher read negative setup there (-187.9 ps) that the tree stage repaired.
Their load columns count the functional loads through the buffer tree, not
the flop's own pins, which the final report limits to 24.

3 Figures
=========

The figures before and after are given in the following table. Before is r06
for the tile and r12 for the top. Slack, port skew, slew, drop and power are
sign-off's; stage balance, fanout and SLVT share come from the final report.

==============================  ================  ================
Figure                          Before            r13
==============================  ================  ================
tile setup, SS                  +84.9 ps          +86.5 ps
tile hold, FF                   +4.8 ps           +5.0 ps
tile port skew, SS              14.4 ps           14.3 ps
tile clock-pin slew, TT         29.8 ps           29.0 ps
tile static drop                0.24 %            0.24 %
tile power (workload, TT)       4.45 mW           4.45 mW
tile stage balance spread       103.8 ps          102.3 ps
top setup, SS                   +10.6 ps          +17.6 ps
top hold, FF                    +3.4 ps           +5.3 ps
top shift setup, SS (scan_en)   not timed         +3,611 ps
tile shift setup, SS (scan_en)  not timed         +3,204 ps
top port skew, SS               48.3 ps           57.5 ps
top port skew, TT               36.8 ps           48.1 ps
top clock-pin slew, TT          52.3 ps           70.3 ps
top static drop, VDD / VSS      1.69 / 1.61 %     1.69 / 1.61 %
top power (workload, TT)        89.8 mW           89.9 mW
top cell area                   5,633 um2         5,672 um2
top registers not LVT           1                 0
==============================  ================  ================

The stage balance of the tile at SS ran from +94.8 ps (p11) to +197.1 ps
(p05), with p01 +106.9, p02 +121.5, p03 +97.8, p04 +154.8, p06 +180.6,
p07 +124.4, p08 +128.6, p09 +106.0 and p10 +110.8 ps, a spread of 102.3 ps
against 150 ps. Pair latency is 11 cycles for every pair.

4 Sign-off
==========

While the top was being built, the tile's whole run was made with
``--record`` and then with ``--release`` (own folder), which ended ``SIGNOFF
PASS p0f_tile: 28 passed``. In ``make signoff`` the tile's run ended ``SIGNOFF
PASS p0f_tile: 27 passed`` with the same figures. The top's whole run ended::

    SIGNOFF OPEN p0f_top (not signed off): 28 passed; open: clocks
    port_skew/func/SS/clk fail 0.05745 ns (at most 0.04705),
      u_regfile.mismatch_count_q[11]$_SDFF_PN0_/CLK at 0.4707, mean 0.4132;
      3 of 918 port registers over
    port_skew/func/TT/clk fail 0.048099 ns (at most 0.04705); 1 of 918 over
    slew/func/TT fail 70.34 ps (at most 60), u_merge.level1_q[2][25]$_DFF_P_/CLK;
      1 of 5738 pins over

The release run of the top on the same build, after the recorded one, ended
``SIGNOFF FAIL p0f_top (not signed off): 29 passed; failed: clocks``, with the
same three items; its record check passed (15 of 15 figures within 2%).
Everything else passed: slack in both modes at SS, TT and FF, electrical,
ir, drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants and the rest.
The shift mode now times ``scan_en``; its worst paths end on SE pins (+3.611 ns
at SS, +4.010 at TT, +4.217 at FF at the top).

The port skew item failed on registers that the tree stage did not treat as
port registers. ``u_regfile.mismatch_count_q[11]`` is the last flop of a scan
chain and drives ``scan_out[70]``, which the functional SDC times; the stage
had left out every scan and AXI4-Lite port, so it neither saw nor moved it.
The slew item is a register of the merge's gated tree that the builder hung
77 um from its leaf buffer (21 fF of wire), at the same place since the tree
stage. The RTL row is gone from the pending list: the rtl check passed on
r13 with its default draw and with ``--seed 2`` and ``--seed 3`` (``--only
rtl`` in folders of their own), with 4 of 18,522 compare points resting on
random cycles, as its note says.

5 Own checks
============

``make signoff`` at e766ded ran every own check on this build and gave 38 of
its 39 summary lines PASS or N/A. The lines of the own checks were::

    PASS  scan-top       top: 76 chains, 28986 flops, PASS
    PASS  four-state     FOUR STATE PASS after 550 cycles
    PASS  rtl-proof      RTL PROOF PASS: 5250 registers by name, 2 by function,
                         1300 outputs and macro pins and 1 state machine check proved
    PASS  flat-func-ss   FLAT PASS func ss: setup +17.6 ps, hold +24.0 ps
    PASS  flat-func-ff   FLAT PASS func ff: setup +202.4 ps, hold +5.3 ps
    PASS  flat-shift-ss  FLAT PASS shift ss: setup +2182.6 ps, hold +24.0 ps
    PASS  flat-shift-ff  FLAT PASS shift ff: setup +3504.1 ps, hold +5.3 ps
    PASS  pair-latency   PAIR LATENCY PASS: every pair takes 11 cycles
    PASS  top-utilization  PASS utilization: 43.1 % of 13166.9 um2 free of
                         tiles, SRAMs and blockages
    PASS  tile-report/stage balance  spread 102.3 ps, limit 150 ps
    PASS  top-report/register fanout  at most 24 loads, limit 24

The TT sessions of flat timing passed too, and every bad-input step was
rejected as expected. The one FAIL line is the top's sign-off run of
section 4.

The RTL proof (scripts/rtl_proof) proved the 5,252 registers, the outputs and
the macro pins of the top's RTL against r13's build/top/1_synth_named.v, and
rejected its bad input (one AND of the netlist made an OR). It leaves out the
clones and column copies, which come after synthesis and which sign-off's
equiv check covers, the inside of the tiles, SRAMs and clock gate, and the
states before the AXI4-Lite reset, since it proves by induction rather than
from reset.

6 Fix after r13
===============

The tree stage now takes every port of the functional SDC but the scan
inputs and scan enable, so chain ends and registers behind the AXI4-Lite
ports are balanced too, and a register further than 40 um from its leaf
buffer gets a buffer of its own, fed from the net ahead of that leaf. On a
copy of r13's 4_1_clone.odb the stage found 910 port registers (r13: 901),
moved four of them, among them ``mismatch_count_q[11]`` from +37.5 ps to
+20.7 ps, and ended at -11.6 to +26.3 ps after repair, with 20 registers on
buffers of their own, setup +27.7 ps and hold +11.9 ps. This fix is in the
flow of commit 636232c. Run r14 routed the top with it and found one port
register 54.5 ps late after routing, so the clocks item stays open.

7 Not run or not checked
========================

- The top was not signed off with the fix of section 6; run r14 reached
  its routed database only.
- The release run of the top fails on the open clocks item.
