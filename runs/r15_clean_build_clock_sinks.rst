=======================================================
r15: clean build with the clock sinks mended, sign-off
=======================================================

r15 rebuilt both levels from an empty build folder: in a fresh clone of
commit dbbf4c4, with build/ linked to a new, empty folder, ``make signoff
SIGNOFF_RECORD=--record`` took the tile and then the top from synthesis
through routing. Faults of the top's routed sessions showed after routing;
each was mended in the flow, and ``make signoff`` was started again in the
same clone and build folder at the new commit, which reran only the stages
whose inputs had changed:

==========  ===============================================  ======================
Commit      Change (section)                                  Stages run again
==========  ===============================================  ======================
b91522c     parasitics read before the SDC (3)                finish, ECO, reports
480da62     ECO hold margin 25 ps (4); stopped before its      ECO
            route, at 3,660 hold buffers
19e1d61     ECO slew repair to the limits, hold to 10 ps (4)  ECO; stopped (5)
f8942d9     ECO counts the chain heads as port registers (5)  ECO
==========  ===============================================  ======================

The inputs of every stage up to the routed top (5_2_route) have the same
content at all five commits, so those stages ran once, in the first ``make
signoff``, from the empty folder; the tile was built once. The final ``make
signoff`` ran at f8942d9. The stages used 4 threads, the routers 12.

1 What changed since r13 and r14
================================

- Port registers are judged as sign-off judges them. ``signoff run --only
  clocks`` on r14's finished top (6_final, no ECO) failed at
  ``u_regfile.cal_write_data[9]``, 456.5 ps against a mean of 405.1 ps
  (51.4 ps against 47.05 ps), 2 of 918 port registers over. Sign-off takes
  each register's arrival midway between early and late against the mean
  of those midpoints. The flow now measures the same, with the SDC helper's
  mean and arrival procedure, and read the same +51.4 ps there. The old
  figure (late arrival against the mean of late arrivals) had read +54.5 ps.
- Clock sinks are mended where the drift shows. The tree stage had that
  register at +24.9 ps, and global route took it to +47 ps. A port register
  more than 25 ps from the mean moves to the leaf of its own clock head (the
  same port or clock gate) whose nearest register deviates least, at the
  tree stage, at global route (two incremental passes ahead of the second
  repair) and in the ECO (extracted parasitics).
- A leaf whose registers read more than 55 ps of clock-pin slew at SS is
  split: the registers over it, and those within 8 um of them, get a buffer
  of their own fed ahead of the leaf buffer. r14's 88.6 ps at TT came from a
  leaf that drove nine registers beside its buffer and seven 29 um away.
- The ECO, the flavour pass and the final report read the parasitics before
  the SDC and again after it, as sign-off does (section 3).
- The ECO repairs hold to 25 ps instead of 5 ps (section 4).

2 Build
=======

The tile took 22.5 minutes of stages. The top took 58 minutes to its routed
database; its router ended with 0 violations in 33 minutes. The clock sinks
at SS, from the stages' reports (ps from the mean, midpoints):

==========================  =========  ======  =======================================
Stage                       Registers  Over    Latest (register)
==========================  =========  ======  =======================================
tree, before balancing      910        3       +35.8 (``mismatch_count_q[11]``)
tree, after repair          910        0       +25.0 (``cal_write_data[9]``)
global route, before mend   910        3       +47.2 (``cal_write_data[9]``)
global route, after mend    910        2       +28.6 (``mismatch_count_q[11]``)
routed (6_final)            910        2       +31.6 (``mismatch_count_q[11]``)
==========================  =========  ======  =======================================

"Over" counts registers more than 25 ps from the mean; the earliest stayed
between -10.8 and -16.1 ps. At global route one leaf
(``clknet_leaf_240_clk_regs``, 101.1 ps at SS) was split, 7 of its 16
registers to a buffer of their own, and two registers moved
(``cal_write_data[9]`` from +47.3 to +6.6 ps). Setup and hold at global
route read +40.0 and +13.8 ps.

3 Read order in the routed sessions
===================================

The first flavour pass of r15 read -18.5 ps of setup before its swaps and
-5.9 ps after, at ``rst_n`` to ``trig_word[4]``. Port budgets count from
the register nearest the mean clock arrival, which the SDC chooses as it is
read, and these sessions read the SDC before the parasitics, so the
register (``u_front.u_matcher.m3_gain_hi_q[27]``) was chosen without wires
and was 46 ps after the mean with them. On the same database and
parasitics, read in sign-off's order, that path read +36.4 ps, the worst
setup +2.6 ps (``cal_address[3]`` to a column copy of ``mass_ref[5]``), and
the worst clk input hold +7.3 ps where the old order read +38.0 ps. The
finish and the ECO were stopped, the order mended (b91522c), and both ran
again: the flavour pass then ended at +2.6 ps of setup and +7.3 ps of hold.

4 ECO margins
=============

The ECO at b91522c repaired hold to its 5 ps margin in its own view (+5.6
ps at ``u_front.u_gain_lo.u_ram/addr_in[2]``). Its slew repair, at the
flow's 20% margin, had first buffered 73 nets of a top that had no slew,
load or fanout miss, among them the net of ``cal_valid``'s first clone
(load 20.3 fF before, 2.8 fF after), and the repair estimates the nets that
it changes from their global route. Rerouted and extracted, the top read
-10.4 ps of hold there (-33.2 ps in all, six SRAM address paths) and -1.0 ps
of setup. ``signoff run --only clocks,slack`` on that database (own
folder) read the same: setup -0.985 ps at ``u_merge.level1_q[0][73]`` to
``u_merge.order2_q[0][5]``, hold -10.385 ps, 9 endpoints. A hold margin of
25 ps (480da62) took 3,660 hold buffers and was stopped before its route.
At 19e1d61 the ECO repairs slew to the limits themselves and hold to 10 ps.

5 Chain heads
=============

The same sign-off run read the clock-pin slew at 41.3 ps at TT (the split
leaf passed) but port skew 51.0 ps at ``tile_rst_n[5]``, 1 of 918 port
registers over. Sign-off's functional mode times each scan input to the
first flop of its chain, so the eight chain heads of ``clk`` are port
registers there, where the flow's list held 910. The ECO of 19e1d61 was
stopped, and the ECO now adds the registers that the scan inputs reach
(f8942d9). On r15's finished top with its extracted parasitics it then
found 918 port registers and moved ``tile_rst_n[5]`` from +52.9 to +5.7
ps and ``u_front.u_matcher.m0_word_q[14]`` from +47.6 to +7.0 ps. The tree
stage and global route still leave the chain heads out (section 8).

6 Final ECO and figures
=======================

The ECO of f8942d9 took 38 minutes. On the extracted top it found 918 port
registers, from -15.7 to +52.9 ps, 5 over 25 ps, and moved four of them
(``tile_rst_n[5]`` +52.9 to +5.7 ps, ``m0_word_q[14]`` +47.6 to +7.0 ps,
``mismatch_count_q[11]`` +31.6 to +28.3 ps, ``ack_read_data[31]`` +32.1 to
+27.5 ps). Its slew repair changed nothing, its hold repair added 12
buffers, 66 nets changed, and the full reroute ended with 0 violations.
After it the flow read setup +7.8 ps at SS, hold +10.1 ps at FF, and the
port registers from -15.3 to +34.6 ps.

The figures before and after are given in the following table. Before is
r13. Slack, port skew, slew, drop and power are sign-off's; stage balance,
fanout and SLVT share come from the final report.

==============================  ================  ================
Figure                          r13               r15
==============================  ================  ================
tile setup, SS                  +86.5 ps          +86.5 ps
tile hold, FF                   +5.0 ps           +5.0 ps
tile port skew, SS              14.3 ps           14.3 ps
tile clock-pin slew, TT         29.0 ps           29.0 ps
tile power (workload, TT)       4.45 mW           4.45 mW
tile stage balance spread       102.3 ps          102.3 ps
top setup, SS                   +17.6 ps          +7.8 ps
top hold, FF                    +5.3 ps           +10.1 ps
top port skew, SS               57.5 ps           34.6 ps
top port skew, TT               48.1 ps           24.4 ps
top port skew, FF               -                 18.9 ps
top clock-pin slew, TT          70.3 ps           40.7 ps
top static drop, VDD / VSS      1.69 / 1.61 %     1.69 / 1.61 %
top power (workload, TT)        89.9 mW           89.9 mW
top cell area                   5,672 um2         5,687 um2
top registers not LVT           0                 0
==============================  ================  ================

The tile's stages had the same inputs as r13's and gave the same figures.

7 Sign-off
==========

In the final ``make signoff`` (f8942d9) the tile's whole run ended
``SIGNOFF PASS p0f_tile: 27 passed``, with the figures of r13 to the digit,
and its release run (own folder, -j 4, made while the top's ECO ran) ended
``SIGNOFF PASS p0f_tile: 28 passed``. The top's whole run ended::

    SIGNOFF FAIL p0f_top (not signed off): 28 passed; failed: clocks
    pending/* fail nothing fails under the pending row p0f_top:clocks:
      remove the row

Every item of the clocks check passed there:

    port_skew/func/SS/clk pass 0.03463 ns (at most 0.04705),
      u_regfile.mismatch_count_q[11]$_SDFF_PN0_/CLK at 0.4523, mean 0.4177;
      0 of 918 port registers over
    port_skew/func/TT/clk pass 0.024419 ns; port_skew/func/FF/clk pass 0.018879 ns
    port_skew/func/SS/axi_clk pass 0.023141 ns (at most 0.0941)
    slew/func/TT pass 40.742 ps (at most 60),
      mass_ref[13]$_SDFFE_PN0P__column2/CLK; 0 of 5738 pins over

The row was removed (f68629c, which changes nothing else), and ``make
signoff-step-signoff-top SIGNOFF_RECORD=--record`` ran the top's sign-off
step again on the same build: ``SIGNOFF PASS p0f_top: 29 passed``, setup
+7.781 ps at SS, hold +10.051 ps at FF, shift setup +3.577 ns at SS, IR
1.69 % (VDD) and 1.61 % (VSS) at ``u_front.u_gain_lo.u_ram``, 89.92 mW
(77.54 mW of it in the tiles and SRAMs), mutants 29 of 30 and 20 of 20,
coverage 100 % of lines and branches, 12 bench runs and 24 gate-level runs
passed. runs/signoff.csv holds the figures of that run and of the tile's.
The top's release run on the same build (own folder, -j 4, started after
the row was removed and the figures recorded) ended ``SIGNOFF PASS p0f_top:
30 passed``, its record check 15 of 15 within 2%.

The own checks of the final ``make signoff`` all passed, among them::

    PASS  scan-top       top: 76 chains, 28986 flops, PASS
    PASS  four-state     FOUR STATE PASS after 550 cycles
    PASS  rtl-proof      RTL PROOF PASS: 5250 registers by name, 2 by function,
                         1300 outputs and macro pins and 1 state machine check proved
    PASS  flat-func-ss   FLAT PASS func ss: setup +7.8 ps, hold +24.0 ps
    PASS  flat-func-ff   FLAT PASS func ff: setup +183.1 ps, hold +5.6 ps
    PASS  flat-shift-ss  FLAT PASS shift ss: setup +2140.9 ps, hold +24.0 ps
    PASS  flat-shift-ff  FLAT PASS shift ff: setup +3479.9 ps, hold +5.6 ps
    PASS  top-report     6 of 6 report lines PASS (setup +7.8 ps, hold +10.1 ps)

The make's closing summary, written after the top's second sign-off step
had replaced the first one's line, read "all 39 lines pass": 38 PASS and one
N/A (the project's SDCs set no clock slew limit of their own). Utilization
was 43.2 % of the free area, pair latency 11 cycles for every pair, and
each check rejected its bad input.

8 Not run or not checked
========================

- The build is not one uninterrupted ``make signoff``: the first, from the
  empty folder, ran to the top's routed database, and the finish and ECO
  ran again under four later commits (table above). No stage before them
  ran twice, and none was reused across a change of its inputs.
- The tree stage and global route leave the eight chain heads out of their
  port registers; only the ECO counts them (port_registers in
  flow/top_common.tcl is used by every top stage, and changing it reruns
  them all). They also read the SDC before their parasitics, so their port
  budgets count from a register chosen without wires.
- The ECO's list of chain heads is a second copy of the last part of
  port_registers, kept in flow/eco.tcl for the same reason.
- The lists of clones and column copies (``make records RUN=r15``) equal
  r13's but for their first line, so they are not committed again.
- CI (``bash .ci/run``) passed 13 of 13 steps on clean clones of dbbf4c4
  (835 s) and f68629c (833 s); it runs both levels through placement only,
  so it does not exercise the clock mends, the read order or the ECO.
