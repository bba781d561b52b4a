=====================================
Irenax-P0F integration notes
=====================================

1 Block
=======

``p0f_top`` is one hard block of about 290 by 215 um in ASAP7, holding eight
copies of the hardened tile ``p0f_tile`` and seven SRAMs. Its functions, formats
and registers are given in the Irenax-P0F specification and the Irenax-P0F
interface document. The block is delivered with the views listed in the
following table, each built by ``make`` from a clean checkout.

=====================  ======================================================
View                   Make target and location
=====================  ======================================================
GDS                    ``make views``, build/views/LEVEL.gds
LEF abstract           ``make views``, build/views/LEVEL.lef
Liberty SS, TT, FF     ``make views``, build/views/LEVEL_{ss,tt,ff}.lib
netlist                ``make views``, build/views/LEVEL.v
SPEF                   ``make views``, build/views/LEVEL_{ss,ff}.spef
SDC by mode            constraints/LEVEL.{func,shift}.sdc
=====================  ======================================================

LEVEL is ``p0f_tile`` or ``p0f_top``. The README states which views are built
at the current state of the implementation.

2 Clocks and resets
===================

``axi_clk`` must be ``clk`` divided by two, with every rising edge of
``axi_clk`` on a rising edge of ``clk``, because the two domains exchange data
through plain registers. Both clocks enter at the south edge, at the centre
channel. In scan shift both run in phase at 100 MHz.

``rst_n`` and ``axi_rst_n`` are synchronous and must arrive synchronised to
their clocks. ``rst_n`` must be held low for at least 16 ``clk`` cycles and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles. The strip and cluster senders
must share ``rst_n`` with the block, so that both streams restart at event 0.

3 Ports and budgets
===================

Strip and cluster inputs enter on the west edge, the trigger word leaves on the
east edge, and AXI4-Lite, clocks, resets and scan ports are on the south edge.
The external delay budgets are counted from the mean clock arrival at the
block's registers, as listed in the interface document, section 1.1.

4 Scan
======

The block has 76 scan chains, each of at most 512 flops on one clock. Chains 0
to 63 run through the tiles, chains 64 to 74 through the top's ``clk``
registers and chain 75 through its ``axi_clk`` registers. Every scan flop is an
SDFH, whose only output is QN, so each chain inverts at every flop. The order of
each chain is written by the flow to build/LEVEL/scan_chains.txt at placement.
Registers copied after placement follow their original in the chain. These are
the copies made for fanout at both levels, and the top's copies of each
broadcast and mass-reference register for every tile column but its
original's. The final order, with the copies, is in
build/LEVEL/scan_chains_cloned.txt. The top's registers take their RTL names
before hand-off, so its final order under those names is in
build/top/scan_chains_final.txt. The top's ``clk`` chains are cut at
placement with every register counted as the copies it will get, so that
they hold 510 to 512 flops once the copies are in.

Scan is shifted and captured with both clocks at 100 MHz. ``scan_en`` must
settle at least 10 ns before the next rising edge of ``clk`` after it changes.
The flow gives the paths from ``scan_en`` ten ``clk`` cycles (9.41 ns) while it
places and repairs, so that the enable tree is buffered like any other net. The
functional constraints hold ``scan_en`` at 0, and the shift constraints time
its paths within one 10 ns cycle with no exception, so sign-off checks these
paths against the shift clock.

5 Power
=======

The top's grid runs from M1 to M9, with M8 and M9 carrying power only. The
supply is fed at bump sites on M9. The static IR-drop limit of 3% per rail is
shared as 2% for the top's grid down to the tile pins and 1% inside the tile.

The top's sign-off assumes one bump of about 10 um for each rail every
48.384 um along the die (every fourth M9 strap pair) and every 50 um up it,
with the rows centred on the die so that the middle row runs along the band.
The grid's straps are given in the following table.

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

A bump map with fewer sites, or sites away from the band, gives a larger drop
than the top's sign-off figure.

6 Sign-off
==========

``make signoff`` rebuilds both levels from the checkout to their GDS and
hand-off views, runs ``signoff`` whole on the tile and then on the top, and runs
the project's own checks on the final databases. Every own check is also run on
a bad input, which it must reject. The design is signed off when both
``signoff`` runs end with SIGNOFF PASS and every own check passes.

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
unclocked register or a missing file. In shift mode the scan enable is held on
the scan flops' SE pins rather than on its port, because OpenSTA passes no
rising edge through a clock gate whose test enable is held at 1.
