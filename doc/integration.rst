=====================================
Irenax-P0F integration notes
=====================================

1 Block
=======

``p0f_top`` is one hard block of 283.824 by 214.920 um in ASAP7. It holds eight
placed copies of the hardened tile ``p0f_tile`` (63.504 by 76.140 um) in two
rows around a feeder band, and the seven SRAMs in that band. Its functions,
formats and registers are given in the Irenax-P0F specification and the
Irenax-P0F interface document. The figures below are those of release 1.2:
the top's come from run r18 and the tile's from run r15, whose tile r18 built
again with the same figures. Each figure names its run.

Release 1.2 is signed off in run r18: ``signoff`` ended SIGNOFF PASS at each
level.

2 Hand-off views
================

``make`` builds the hand-off views of both levels into build/views/, from the
final database of each level (6_final for the tile and 6_1_eco for the top,
after its ECO). The views are listed in the following table, with LEVEL
standing for ``p0f_tile`` or ``p0f_top``.

=========================  ===================================================
File                       Contents and how it is made
=========================  ===================================================
LEVEL.gds                  Layout of the final database, streamed by KLayout
                           from its DEF with the kit's cell layouts. The top's
                           GDS holds the tile's layout in all eight places.
                           The kit has no layout of the SRAMs, so the top's
                           GDS holds none.
LEVEL.lef                  Abstract written by OpenROAD from the final
                           database, with its pins, its supply pins and every
                           layer that the level occupies obstructed over the
                           whole outline (section 6).
LEVEL_ss.lib, _tt.lib,     Timing model of one corner, written by OpenROAD in
_ff.lib                    a session that loads only that corner's kit
                           Liberty, the level's final parasitics and its
                           functional SDC with propagated clocks. The port
                           driver of the SDC is left out, because the chip
                           drives the pins with its own cells. The top's model
                           reads the tile's model of the same corner and the
                           SRAMs' typical view.
LEVEL.v                    Final netlist, with the scan chains and the
                           clones. The top's registers carry the names of
                           their RTL registers.
LEVEL_ss.spef, _tt.spef,   Parasitics of the final database, extracted once by
_ff.spef                   OpenROAD. The kit has one set of extraction rules,
                           so the three files hold the same values.
LEVEL.func.sdc,            Constraints of the functional and the scan shift
LEVEL.shift.sdc            mode, copied from constraints/.
=========================  ===================================================

A Liberty model holds each port's arcs and the level's clock insertion delay
as minimum and maximum clock tree paths. Each corner has a session of its own,
because with several corners loaded every model takes the slow
clock-to-output.

2.1 Mass window ECO
-------------------

The mass window ECO (the Irenax-P0F specification, section 8.1) is made on
release 1.1's routed top and is not part of the current build. Its patches
(eco/window/), stage scripts (flow/window*.mk, flow/window_*.tcl,
scripts/window_cones.py) and sign-off configuration
(signoff/p0f_top-window.toml) are kept outside ``make`` and CI. At commit
69e4f0a, where release 1.1's top is still built, ``make window-handoff``
runs the ECO on that top and writes its views to build/eco/window/handoff/
under the top's names. The ECO is not signed off: in run r17 its routed top
missed setup by 3,423.6 ps at SS on new nets that its global route sent over
the upper tiles, and its last repair crashed, so those views were never
built. The views to integrate are those of build/views/.

3 Clocks and resets
===================

The block has two clocks, which are listed in the following table.

=========  ==========  =====================  ===============================
Clock      Period      Shift mode             Registers
=========  ==========  =====================  ===============================
clk        941 ps      10 ns, in phase        everything but the AXI4-Lite
                                              engine, and every tile
axi_clk    1,882 ps    10 ns, in phase        AXI4-Lite engine
=========  ==========  =====================  ===============================

``axi_clk`` must be ``clk`` divided by two, with every rising edge of
``axi_clk`` on a rising edge of ``clk``, because the two domains exchange data
through plain registers with no synchroniser. The block times the two clocks
as one synchronous pair with both ports in phase, so any skew between the two
clock ports at the block adds to the paths between the domains. Both clocks
enter at the south edge, at the centre channel.

``rst_n`` and ``axi_rst_n`` are synchronous, active low, and must arrive
synchronised to their own clocks. Their lengths are given in the following
table, with R the first edge of the reset's clock at which it is sampled high.

===========  =========  ===================  ================================
Reset        Clock      Minimum length       Ports accept again
===========  =========  ===================  ================================
rst_n        clk        16 cycles            streams after edge R+4,
                                             ``trig_valid`` after edge R+5
axi_rst_n    axi_clk    8 cycles             after edge R+1
===========  =========  ===================  ================================

The two resets need no order. Either can be asserted alone, or both together,
and each clears only its own domain. The strip and cluster senders must share
``rst_n`` with the block, so that both streams restart at event 0.

4 Ports and budgets
===================

Strip and cluster inputs enter on the west edge, the trigger word leaves on the
east edge, and AXI4-Lite, clocks, resets and scan ports are on the south edge.
Every tile port lies on the tile's edge that faces the band.

A budget is the external delay allowed on a port path, counted from the mean
clock arrival at the level's own registers (the mean insertion delay of
section 5). Minimum delays are 0. A chip register clocked at that mean arrival
can therefore use the whole budget, and a chip register clocked earlier or
later moves the budget by the difference. The budgets in functional mode are
given in the following table. In shift mode every port has 5 ns, and clock
ports take no budget.

===========  ======================================  =========  ==========
Level        Ports                                   Clock      Budget
===========  ======================================  =========  ==========
top          ``strip_x_*``, ``strip_y_*``            clk        470 ps
top          ``clus_*``                              clk        425 ps
top          ``trig_*``                              clk        375 ps
top          ``axi_*`` and ``axi_rst_n``             axi_clk    940 ps
top          ``rst_n``, ``scan_en``, ``scan_in``,    clk        470 ps
             ``scan_out``
tile         every signal port                       clk        500 ps
===========  ======================================  =========  ==========

Every tile port is registered at the tile's edge, so 441 ps of the 941 ps
period stay inside the tile for each port path.

5 Clock insertion delay and skew
================================

The mean clock arrival at each level's registers, measured by sign-off from
the clock port with the extracted parasitics, is given in the following table.
Port skew is the largest distance of a port register's arrival from that mean,
against the limit of 5% of the clock's period.

=====  =========  ==========  ==========  ==========  ===================  ====
Level  Clock      SS          TT          FF          Port skew at SS      Run
=====  =========  ==========  ==========  ==========  ===================  ====
tile   clk        199.9 ps    145.2 ps    114.5 ps    14.3 ps (47.05)      r15
top    clk        427.5 ps    318.6 ps    258.1 ps    22.3 ps (47.05)      r18
top    axi_clk    425.3 ps    310.3 ps    244.0 ps    42.0 ps (94.1)       r18
=====  =========  ==========  ==========  ==========  ===================  ====

Sign-off takes each register's arrival midway between its early and late
arrival. The top's port registers are the 918 ``clk`` registers on paths
from or to its ports in functional mode, the first flop of each scan chain
among them, since the functional mode times each scan input to that flop.
The top's flow mends them, and splits clock leaves whose clock-pin slew is
high, at the clock tree stage, at global route and in the ECO, each on its
own parasitics. In r18 the worst port register read 22.3 ps at SS, 19.2 ps at
TT and 17.6 ps at FF (``u_merge.order2_valid_q``), and the worst clock-pin
slew 42.2 ps at TT against 60 ps.

The spread of clock arrivals over all clock sinks (rising edges) is given in
the following table. The tile's figures come from the flow's final report. The
top's were read by OpenSTA on the same final database and parasitics, in one
session for each corner with only that corner's Liberty, and its ``clk``
figures include the tiles' own insertion delay from their view of the same
corner (up to 181.2 ps at SS and 110.1 ps at FF).

=====  =========  ==================  ==================  ====
Level  Clock      SS                  FF                  Run
=====  =========  ==================  ==================  ====
tile   clk        171.4 to 228.4 ps   98.5 to 130.3 ps    r15
top    clk        339.2 to 537.3 ps   196.4 to 339.3 ps   r18
top    axi_clk    384.8 to 497.7 ps   219.8 to 295.6 ps   r18
=====  =========  ==================  ==================  ====

The top's latest ``clk`` sink at both corners is a register of the x peak
finder, ``u_front.u_peak_x.map_q[0][133]``. The flow's final report of the top
(build/top/reports/6_report.rpt) loads both corners in one session, and there
OpenSTA gives each tile its slow insertion delay at FF as well, so its FF
``clk`` maximum reads 362.9 ps, at ``u_tile_1``. Its SS figures equal those
above.

The tile's Liberty states its insertion delay as clock tree paths of 145 to
181 ps at SS, 110 to 136 ps at TT and 90 to 110 ps at FF (r15). The top's tree
balances the tiles as macro sinks with that delay, so that the top's
registers that talk to the tiles are clocked with them.

6 Routing layers
================

The use of each metal layer over each level is given in the following table,
with the signal wire length from sign-off (the tile r15, the top r18).

=====  =================================  =====================================
Layer  Tile                               Top
=====  =================================  =====================================
M1     cell pins, rails                   cell pins, rails
M2     signals (21.5 mm), rails           signals (85.9 mm), rails
M3     signals (41.5 mm)                  signals (125.0 mm)
M4     signals (21.3 mm), clock wires     signals (110.2 mm), clock wires
M5     signals (13.7 mm), straps          signals (54.6 mm), straps
M6     signals (0.6 mm), straps and       signals (59.1 mm), straps
       supply pins
M7     free for the top                   signals over the tiles (14.7 mm),
                                          straps
M8     free for the top                   power only
M9     free for the top                   power only, supply pins
=====  =================================  =====================================

The tile's abstract obstructs M1 to M6 over the whole tile, so the top crosses
a tile on M7 to M9 only. The top's abstract obstructs M1 to M9 over the whole
die, because M8 and M9 carry its grid. No layer is therefore left free over the
top, and the chip reaches it only through its ports and its M9 supply straps.

7 Scan
======

The block has 76 scan chains of at most 512 flops, each on one clock, with
28,984 flops in all. Chains 0 to 63 run through the tiles (342 to 457 flops),
chains 64 to 74 through the top's ``clk`` registers (510 to 512 flops) and
chain 75 through its 124 ``axi_clk`` registers. The chains of each level are
counted in the Irenax-P0F specification, section 2.4. Every scan flop is an
SDFH, whose only output is QN, so each chain inverts at every flop. With the
mass window ECO, chains 64 to 74 take its 16 registers on free places and
hold 5,630 flops (511 or 512 each), and its chain list is
build/eco/window/scan_chains_window.txt.

The order of every chain is written by the flow into the level's build folder.
Each list gives a line ``chain scan_in[k] scan_out[k] N`` for every chain,
followed by its N flops from the scan input to the scan output. The lists are
given in the following table.

===============================  ==========  ================================
File                             Written by  Contents
===============================  ==========  ================================
build/LEVEL/scan_chains.txt      placement   chains as stitched by location
build/LEVEL/                     cloning     the same, with every clone and
scan_chains_cloned.txt                       column copy behind its original
build/top/scan_chains_final.txt  finish      the top's chains under the RTL
                                             names of its registers
===============================  ==========  ================================

The tile's final order is in scan_chains_cloned.txt and the top's in
scan_chains_final.txt. The scan shift check (``scripts/scan_shift_sim``, the
``scan-tile`` and ``scan-top`` steps of ``make signoff``) reads the list of the
latest stage at or before the database that it simulates, and refuses a list
that is newer than that database.

A functional ECO that adds flops must put every new flop on a chain of its own
clock, and every clone that the fanout limit of 24 loads needs behind its
original. The top's ``clk`` chains hold 5,612 flops in 11 x 512 = 5,632 places,
which leaves 20 places, two on each of the ten chains of 510 flops. A new flop is put on a chain with room that
passes near it. The QN of the flop before it then drives its SI, and its QN
drives the SI of the flop after it, or the chain's output buffer. If the new
flops need more places than are free near them, a chain is added. That needs a
new pair of scan ports on the south edge, and so an RTL patch to the package's
chain count, a new abstract and a new chip scan plan. The new chain is cut from
the flops of one strip, so that no chain holds more than 512 flops. In both
cases the ECO writes scan_chains_final.txt with every new flop in its place and
each chain's count corrected. The list must be written before the database,
since the check refuses a newer list, and the scan shift check then shifts
through every chain of the ECO's database. The tile's chains have room for 55
to 170 more flops each, so an ECO of the tile fits on its own chains.

The scan enable switches only around scan shift. Sign-off's shift mode leaves
``scan_en`` free and times its paths at the shift clock of 10 ns, at SS, TT and
FF, from an input delay of 5 ns, which leaves 4.97 ns inside the block. The
flow gives these paths a multicycle window of five ``clk`` cycles, or two
``axi_clk`` cycles into ``axi_clk`` registers, with the hold check at the
launch edge. Less the functional input delay of 470 ps, that is at most
4.24 ns, so a path that meets the flow's check also meets sign-off's, and the
enable tree is buffered and repaired like any other net.

8 Power
=======

8.1 Grid and bumps
------------------

The tile's grid has rails on M1 and M2 in every row, M5 straps of 0.12 um
every 5.4 um and M6 straps of 0.288 um every 5.4 um, which are its supply pins.
The top's grid is given in the following table.

=====  ==========  ==========  ==========  ================================
Layer  Direction   Width (um)  Pitch (um)  Extent
=====  ==========  ==========  ==========  ================================
M1/M2  horizontal  0.018       row         rails on every row
M5     vertical    0.12        5.184       band and channels
M5     vertical    0.12        1.8         over each SRAM, to its M4 pins
M6     horizontal  0.288       5.4         band and channels
M7     vertical    0.544       10.368      whole die, meets the tiles' M6
M8     horizontal  2.0         12.096      whole die, centred on the band
M9     vertical    2.0         12.096      whole die, supply pins
=====  ==========  ==========  ==========  ================================

The top's sign-off assumes one bump of 10 um for each rail on every fourth M9
strap pair (every 48.384 um, six columns) and every 50 um up the die, 30 bumps
per rail, each fed at three points along its strap. The rows are centred on the
die, so that the middle row runs along the band, where the top's own cells and
the SRAMs draw their current. A bump map with fewer sites, or with sites away
from the band, gives a larger drop than the figures below.

8.2 Static IR drop
------------------

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add. The shares and the drops found by sign-off are given in the
following table.

=====  ======  ======  ======  ===========================  ====
Level  Share   VDD     VSS     Worst place                  Run
=====  ======  ======  ======  ===========================  ====
tile   1%      0.19%   0.24%   clock buffer of the tile     r15
top    2%      1.69%   1.61%   SRAM ``u_front.u_gain_lo``   r18
=====  ======  ======  ======  ===========================  ====

The top's figure is an estimate, because it rests on the SRAMs' power, which
comes from their typical-only model (section 8.3).

8.3 Power
---------

Power is sign-off's figure at TT in functional mode, with the activity of the
testbench's workload run (``test=workload``). That run has no cell delays, so
glitch power is left out.
The figures are given in the following table.

======================================  ==========  ====
Part                                    Power       Run
======================================  ==========  ====
tile                                    4.45 mW     r15
top, own cells                          12.4 mW     r18
top, eight tiles at 4.45 mW             35.6 mW     r18
top, seven SRAMs (estimate)             41.9 mW     r18
top, total (estimate)                   89.9 mW     r18
======================================  ==========  ====

Each SRAM counts at 6.0 mW, which is the 3.0 mW that its typical-only Liberty
gives for the workload and the 3 mW per SRAM that the top's limits add for IR
analysis. The SRAM share and the top's total are therefore estimates, and the
same power is used for the top's IR drop.

9 Sign-off
==========

``make signoff`` rebuilds both levels from the checkout to their GDS and
hand-off views, runs ``signoff`` whole on the tile and then on the top, and runs
the project's own checks on the final databases. Every own check is also run on
a bad input, which it must reject. The design is signed off when both
``signoff`` runs end with SIGNOFF PASS and every own check passes, as in r18.

The project's own proof of the top's RTL against its synthesized netlist
(``scripts/rtl_proof``) runs in ``make signoff`` beside sign-off's RTL check,
and sign-off's equivalence check ties that netlist to the final one.

The target prints one line per step (PASS, FAIL or N/A with its figure) and
writes the same table to build/signoff-own/summary.txt, with each step's log in
build/signoff-own/logs. A failing check leaves the others to run, and the target
then ends with a failing status. A failing build stage stops it at once. The
steps are listed in the following table.

==========================  ==================================================
Step                        Check
==========================  ==================================================
tile-report, top-report     PASS and FAIL lines of each level's final report
                            (setup, hold, stage balance, register fanout with
                            the clone list, SLVT share)
signoff-tile, signoff-top   ``signoff run``, which must end with SIGNOFF PASS
scan-tile, scan-top         scan shift through every chain of the final
                            netlists
four-state                  control outputs known after reset (Icarus)
rtl-proof                   the top's RTL proved equal to its synthesized
                            netlist
flat-MODE-CORNER            both levels timed flat in func and shift mode at
                            SS, TT and FF, one session each
pair-latency                equal latency for every pair, at most 26 cycles
top-utilization             the top's own cells against its free core area
clock-slew                  measured only where an SDC sets
                            ``set_max_transition``, otherwise N/A
==========================  ==================================================

Flat timing reads the final netlists of both levels, the tile's parasitics once
for each of the eight copies and the top's parasitics, with the kit's Liberty
of the corner, the SRAMs' views and the mode's SDC with propagated clocks. It
fails on a negative setup or hold slack, a cell without a Liberty view, more
than ten loaded nets without parasitics, an unconstrained endpoint, an
unclocked register or a missing file. In shift mode the scan enable is free,
as in sign-off, so the registers behind the clock gates are clocked and timed.
