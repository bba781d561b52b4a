================================================
r09: first routed top and its whole sign-off run
================================================

The top of r08 was routed, filled and streamed with the tile's GDS merged
(``make top-finish``, ``make top-spef``, ``make top-final-report``), from the
flow of commit 5baa065. The routed tile of r06 stands in all eight places.
``signoff run signoff/p0f_top.toml -j 6`` was then run whole on the result.
Detailed routing took about 48 minutes on 6 threads and the whole sign-off
run 28 minutes.

1 Figures
=========

The flow's final report (OpenROAD extraction) and the sign-off run gave the
following figures.

==================================  ======================  ======================
Figure                              flow report             sign-off
==================================  ======================  ======================
router violations                   0                       -
worst setup slack, SS, func         -14.9 ps                -14.9 ps (2 endpoints)
worst hold slack, FF, func          -10.0 ps                -9.1 ps (7 endpoints)
worst hold slack, FF, shift         -10.0 ps                -9.1 ps
worst setup slack, SS, shift        +4,416.3 ps             met
top's own cells (taps, fill aside)  41,118                  -
cell area                           5,534.3 um2             5,534.3 um2
SLVT share of the top's own cells   10.3 %                  -
most loads on one flop              24                      -
static IR drop, VDD and VSS         -                       3.09 % and 3.01 %
clock-pin slew at TT                -                       162.2 ps (58 pins)
power                               -                       89.4 mW
==================================  ======================  ======================

2 Sign-off
==========

The run ended SIGNOFF FAIL. The following checks passed on their own items:
lock, size, design, bench, coverage, mutants, gatesim, equiv, placement,
macros, grid, routing, antenna (the kit has no antenna rules), power, drc
(128 of the die's 638 windows, as the command draws them), lvs (metal and
vias traced to the pins), corners, parasitics, sdc, constrained, exceptions,
levels (the tile's PASS of r06 on the same GDS and RTL) and goals. They
failed only because the pending list still held the rows of the placed top,
which the command requires to be removed once nothing fails under them.
The following items failed on the design:

* slack: setup -14.9 ps at SS from ``u_merge.level1_q`` to a copy of
  ``u_merge.order2_q``, and hold -9.1 ps at FF from a copy of
  ``u_regfile.cal_valid`` to the address pins of the ``u_geom_x`` SRAM.
* clocks: 58 of 5,738 clock pins over 60 ps of slew at TT, the worst
  (162.2 ps) at a copy of ``u_merge.order1_q``, clocked through one of the
  merge's level clock gates.
* electrical: one input (``place3237/A``) at 327.3 ps against 320 ps at SS.
* ir: 3.09 % on VDD and 3.01 % on VSS against 2 %, worst at the 128x64
  SRAMs ``u_gain_lo`` and ``u_geom_y`` in the band.
* rtl: 4,120 of 5,513 registers and 469 of 1,058 tile inputs were not shown
  equal to the RTL. 520 registers of the final netlist have no RTL partner,
  among them the broadcast's per-column copies (suffix ``_column``), which
  drive the tiles' ``bc_photon`` and ``cfg_mass_ref`` pins, and registers
  that synthesis named by number. The bench passes on the same netlist
  (gatesim), and equiv shows it equal to the synthesized netlist.
* structure: ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant, and
  ``clus_data[12:0]`` is unread. Both follow the interface document and the
  cluster word format, and are now listed under [[allow]] with their reasons.
* crossings: 367 paths between axi_clk and clk had no entry. The two clocks
  have a fixed phase, and the configuration now says so (related_clocks).
* record: runs/signoff.csv had no row for the top.

``signoff run --only crossings,structure`` with the two configuration
changes passed both checks on the same layout. The pending list now holds
only the items that fail on the design. The whole run, repeated with
``--record`` on the same layout, ended as follows::

    SIGNOFF OPEN p0f_top (not signed off): 24 passed; open: rtl, ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

3 Not done
==========

The broadcast's 201 per-column copies take their original's scan input and
are on no chain, so full scan is not met for them, and the project's scan
shift simulation of the routed top would report them. The ECO stage was not
run on the top.
