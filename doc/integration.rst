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
each chain is written by the flow to build/LEVEL/scan_chains.txt.

5 Power
=======

The top's grid runs from M1 to M9, with M8 and M9 carrying power only. The
supply is fed at bump sites on M9. The static IR-drop limit of 3% per rail is
shared as 2% for the top's grid down to the tile pins and 1% inside the tile.
