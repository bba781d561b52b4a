===================================================
r18: cluster buffer drain mended, both levels built
===================================================

r18 built release 1.2 on a new machine whose build cache was empty. Only
the top's RTL changed against release 1.1: the cluster path's drain
(rtl/p0f_cluster_path.sv). With build/ linked to a new, empty folder, the
tile was built at commit 69e4f0a and the top at a51fcd2 (``make tile-finish
tile-spef tile-views tile-handoff``, then the same for the top); the tile's
inputs are the same at both commits. ``make signoff SIGNOFF_RECORD=--record``
then ran in the same folder at eb5a571, whose changes after a51fcd2 are the
bench, documents and the pending list. It reran no stage, and ran every
sign-off step.

1 Cause
=======

Under a backlog the block lost its 16-cycle event interval. A bench run
with every input valid in every cycle and events of 16, 16, 16, 16, 1, 0, 1,
0, 15, 15, 16, 16, 16 and 16 clusters gave event 10's trigger word 17
cycles after event 9's, and 2,400 events of 0, 1, 2, 15 or 16 clusters took
16.0849 cycles per event, with gaps of 16 to 19 cycles and each strip input
held for 190 cycles (69e4f0a, ``test=boundaries,seed=11,then=backlog``).

Event 10's words drain from the cluster buffer and its first record waits
one cycle for the broadcaster's read of an event buffer. The matcher then
does not advance for a cycle, and the cluster path dropped the two words
that it had read ahead (``squash`` was ``drain_valid_q && !(maps_ready &&
match_ready)``), returned ``read_ptr_q`` to ``commit_ptr_q`` and read them
again through the SRAM's two cycles, so the one-cycle wait cost three.

2 Fix
=====

``squash`` now drops the words read ahead only when their event's maps are
not complete. While the matcher cannot take a word whose maps are complete,
``read_valid_q``, ``drain_valid_q`` and ``drain_data_q`` hold (41b80f4).
The macro's output is not held after an idle cycle, so the buffer reads
the word in flight again, at ``read_ptr_q - 1``, in every such cycle
(a51fcd2); the input is held while the buffer drains, so no write falls in
those cycles. With a copy of the SRAM model whose output turns unknown
after an idle cycle, 41b80f4 failed the bench (``rst_alone`` and the
backlog run) and a51fcd2 passed all 12 runs.

On a51fcd2 the backlog run gives 16 cycles for every gap of the sequence,
16.0000 cycles per event over the 2,400 events, with no gap other than 16,
and no strip input held.

3 Build
=======

The tile took 36 minutes of stages and gave r15's figures to the digit.
The top took 2 hours 16 minutes of stages: global route 17 minutes,
detailed route 49 (0 violations), the ECO 39. The top's flow figures by
stage, from its reports:

=================================  ==========  ==========
Stage                              Setup, SS   Hold, FF
=================================  ==========  ==========
detailed placement                 +2.6 ps     -
clock tree, after repair           +8.4 ps     +13.5 ps
global route, after repair         +7.8 ps     +3.5 ps
routed, extracted (flavour pass)   +1.4 ps     +4.2 ps
ECO, extracted                     +9.1 ps     +9.4 ps
=================================  ==========  ==========

The flavour pass swapped no cell. The ECO moved three port registers
(``threshold_y[5]`` from +77.8 to +4.3 ps from the mean, ``tile_rst_n[5]``
+40.6 to +10.7 ps, ``tile_rst_n[6]`` +25.1 to +19.9 ps), added 34 hold
buffers (the worst hold before it was -52.0 ps at a scan input,
``u_front.u_peak_x.map_q[1][136]``), changed 192 nets and rerouted them
with 0 violations. The top's ``clk`` chains hold 5,612 flops (5,128
registers, 283 clones, 201 column copies), 2 fewer than r15's.

4 Figures
=========

The sign-off figures of r15 and r18 are given in the following table.
Slack, port skew, slew, drop and power are sign-off's; area is sign-off's
placed cell area of the level's own cells.

==============================  ================  ================
Figure                          r15               r18
==============================  ================  ================
tile setup, SS                  +86.5 ps          +86.5 ps
tile hold, FF                   +5.0 ps           +5.0 ps
tile port skew, SS              14.3 ps           14.3 ps
tile power (workload, TT)       4.45 mW           4.45 mW
top setup, SS                   +7.8 ps           +9.1 ps
top hold, FF                    +10.1 ps          +9.4 ps
top shift setup, SS             +3,577 ps         +3,435 ps
top port skew, SS (clk)         34.6 ps           22.3 ps
top port skew, TT / FF (clk)    24.4 / 18.9 ps    19.2 / 17.6 ps
top clock-pin slew, TT          40.7 ps           42.2 ps
top static drop, VDD / VSS      1.69 / 1.61 %     1.69 / 1.61 %
top power (workload, TT)        89.9 mW           89.9 mW
top cell area                   5,687 um2         5,760 um2
top synthesized cells           36,063            36,439
event interval (bench)          16.00             16.00, and 16.0000
                                                  over the backlog run
==============================  ================  ================

The worst setup path is ``u_merge.order2_q[0][5]`` to
``u_merge.level2_q[0][154]``; the worst hold at FF is
``u_front.u_peak_x.held_amplitude_q[8]`` to the scan input of
``u_front.u_peak_x.amplitude[9]``.

5 Sign-off
==========

The tile's run ended ``SIGNOFF PASS p0f_tile: 27 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults, record``, the top's
``SIGNOFF PASS p0f_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. Among the top's items::

    slack    setup/func/SS 0.009051 ns (at least 0), u_merge.order2_q[0][5]$_DFF_P_/QN
             to u_merge.level2_q[0][154]$_DFF_P_/D
    clocks   port_skew/func/SS/clk 0.022268 ns (at most 0.04705),
             u_merge.order2_valid_q$_SDFF_PN0_/CLK at 0.4498, mean 0.4275;
             0 of 918 port registers over
    clocks   slew/func/TT 42.221 ps (at most 60); 0 of 5736 pins over
    ir       drop/VDD 1.6939 % (at most 2), 11.9 mV at u_front.u_gain_lo.u_ram
    gatesim  synth/test=boundaries,seed=11,then=backlog passes from seed1, seed2,
             seed3, ones

Every own check of the make passed, and each rejected its bad input. Among
them::

    PASS  top-report     6 of 6 report lines PASS (func setup +9.1 ps at SS,
                         hold +9.4 ps at FF, fanout 24, SLVT 11.5 %)
    PASS  scan-top       top: 76 chains, 28984 flops, PASS
    PASS  four-state     FOUR STATE PASS after 550 cycles
    PASS  rtl-proof      RTL PROOF PASS: 5250 registers by name, 2 by function,
                         1300 outputs and macro pins and 1 state machine check proved
    PASS  flat-func-ss   FLAT PASS func ss: setup +1.9 ps, hold +24.0 ps
    PASS  flat-func-ff   FLAT PASS func ff: setup +174.6 ps, hold +5.6 ps
    PASS  flat-shift-ss  FLAT PASS shift ss: setup +2332.1 ps, hold +24.0 ps
    PASS  top-utilization  43.7 % of 13166.9 um2 free of tiles, SRAMs and blockages

The closing summary read "all 39 lines pass" (38 PASS and one N/A: the
project's SDCs set no clock slew limit of their own). The make took 61
minutes. The flat worst setup path runs from ``u_tile_1`` ``list_data[75]``
to a clone of ``u_merge.order1_q[1][4]``, +1.9 ps, where the top's own run
against the tile's timing model reads +9.1 ps elsewhere.

``signoff run --release`` on the same build, in folders of their own (tile
-j 5 and top -j 9, side by side, at eb5a571 with this record's documents
uncommitted), ended ``SIGNOFF PASS p0f_tile: 28 passed`` and ``SIGNOFF PASS
p0f_top: 30 passed``, each record check 15 of 15.

6 Clock arrivals read after the run
===================================

The spread of the top's clock arrivals was read again on r18's final
database (6_1_eco with its extracted parasitics and the functional SDC,
propagated clocks) by OpenSTA's ``report_clock_latency
-include_internal_latency``, in one session for each corner that loads only
that corner's kit Liberty, tile view and SRAM views. Rising edges:

=========  ==================  ==================
Clock      SS                  FF
=========  ==================  ==================
clk        339.2 to 537.3 ps   196.4 to 339.3 ps
axi_clk    384.8 to 497.7 ps   219.8 to 295.6 ps
=========  ==================  ==================

The latest ``clk`` sink at both corners is
``u_front.u_peak_x.map_q[0][133]``. The flow's final report, which loads
both corners in one session, gives the same SS figures but reads the FF
``clk`` maximum as 362.9 ps at ``u_tile_1``: 181.8 ps to the tile's clock
pin and 181.2 ps of internal latency, which is the tile's SS view's maximum
clock tree path (its FF view gives 110.1 ps). Timing is not affected: the
flow's FF hold (+9.4 ps) equals sign-off's, which reads one corner at a
time. The sessions' scripts are not part of the repository.

7 Not run or not checked
========================

- The build is not one ``make signoff`` from an empty folder: the levels
  were built by their hand-off targets, and ``make signoff`` followed on the
  same folder with no stage left to run.
- In the CI run on a clean clone of eb5a571 (13 of 13 steps passed, 978 s),
  the top's lock item read N/A, because the clone's link to the lock folder
  was made after that step had started; the tile's lock item passed there,
  and the top's passed in this run.
- The tree stage and global route still leave the eight chain heads out of
  their port registers (release 1.1's weakness); this rebuild kept the flow
  of release 1.1 unchanged.
- The mutant survivor of both levels is the matcher's ``head_record_q``
  reset constant, as in r15.
- The mass window ECO did not run: it is made on release 1.1's top.
