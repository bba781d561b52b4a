==============================================
r08: top cloning, clock trees and global route
==============================================

The placed top of r07 went through its back-end stages to global route
(``make top-clone``, ``make top-cts``, ``make top-global-route``). The
cloning is the tile's, followed by a copy of each register that drives tiles
in more than one column. The clock tree stage builds both trees with LVT
buffers and clock wires estimated as M5, then repairs setup at the slow
corner and hold at the fast one. Timing below is the flow's (scan enable
free), with placement parasitics up to the tree and global-route parasitics
after it.

1 Cloning
=========

The general cloning copied 130 registers over 24 loads into 285 clones, at
most four a register, and put each clone behind its original in the scan
chain. The broadcast (``bc_*``) and the mass reference reach all eight tiles,
so each of their 67 registers got a copy in every other column (201 in all),
which stands in the band between the column's two tiles. The copies take the
original's scan input and stay off the chains. Slack through a broadcast
register's output, before and after, is given in the following table (the
column 0 copy of ``bc_photon[0]``, placement parasitics).

===================  ==========  ==========
Slack                before      after
===================  ==========  ==========
setup, SS            +453.5 ps   +725.1 ps
hold, FF             +22.0 ps    +143.6 ps
===================  ==========  ==========

2 Clock trees
=============

The SRAM clock pins were taken off before the tree and each put on the
nearest leaf net of the register tree (4 to 32 um from its driver). The
tiles are macro sinks with their own insertion delay of 145 to 181 ps at SS,
which the builder balanced with 11 delay buffers. The axi_clk tree came out
230 ps earlier than clk's, and 13 buffers at its root brought its mean to
434 ps against clk's 443 ps at SS.

A first global route read -222 ps of hold at AXI4-Lite registers whose last
axi_clk buffer stood 67 um from its eight sinks, at a branch point of the
sparse tree, with 51 fF and 657 ps of slew on its net::

    8   51.4   11.4   18.4  276.5 ^ clkbuf_4_1__f_axi_clk/Y (BUFx12_ASAP7_75t_L)
              657.0  218.4  494.9 ^ u_axi_slave.req_write_data[0]$_DFFE_PP_/CLK

Every tree buffer that drives only sinks is now moved to their centre
before legalisation (26 buffers). The worst hold at global route before
repair then came to -74.6 ps with the adjustment of 0.25, and to -29.8 ps
with that of section 3. The clock latencies are given in the following
table, in ps, with the tiles' own insertion delay included.

========  ======  ========  ========  ========
Clock     Corner  Least     Most      Spread
========  ======  ========  ========  ========
clk       SS      351.2     529.7     178.5
axi_clk   SS      403.1     491.4     88.3
clk       FF      202.0     354.2     152.2
axi_clk   FF      228.1     282.9     54.8
========  ======  ========  ========  ========

The flow frees the scan enable with ten clk cycles for setup and a hold
check nine clk cycles back. Into axi_clk registers those nine cycles put the
hold check 8.5 ns too early, and hold repair started at -8,468 ps. Paths from
the enable into axi_clk now get five axi_clk cycles with their hold check at
the launch edge. Hold repair then put in 2,149 buffers.

3 Global route
==============

After the repairs at global route, an incremental route took a net of six
pins 40 um apart from 28 guides to 108 and the worst setup slack from -38 ps
to -1,137 ps. A full route after the repairs, with the flat adjustment of
0.25, still read -460 ps: nets between the band's SRAMs took detours down a
channel and along the die's edge below the tiles. A global route of the same
database with 0.10 on every layer read -13.7 ps, and a critical-net share of
20% at 0.25 read -522 ps. The stage now routes with 0.10 on M2 to M7, repairs,
legalises and routes again from scratch.

The figures of the stages are given in the following table.

==================================  =============  =============  =============
Figure                              clock tree     global route   global route
                                                   before repair  after repair
==================================  =============  =============  =============
worst setup slack, SS               +28.6 ps       -22.1 ps       +1.5 ps
worst hold slack, FF                +6.8 ps        -29.8 ps       -6.6 ps (11)
shift hold, FF                      +8.0 ps        -              -
global-route overflow               -              0              0
top's own cells                     39,844         -              41,118
==================================  =============  =============  =============

The route of the first pass took 30 s and that after repair 40 s, against
nine minutes at 0.25.
