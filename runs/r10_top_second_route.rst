==========================================
r10: top clock tree and route, second pass
==========================================

The first routed top (r09) was also checked with sign-off's layout, timing,
structure and size groups (``signoff run signoff/p0f_top.toml --only ...
--out build/signoff/top-routed``) before its whole run. What they found was
fixed in the clock tree and global route stages, and the top was routed a
second time from its placed database of r07.

1 First route
=============

The router ended clean after five passes in 50 minutes::

    [INFO DRT-0199]   Number of violations = 22411.
    [INFO DRT-0199]   Number of violations = 5136.
    [INFO DRT-0199]   Number of violations = 4395.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off passed placement, macros, grid, routing, corners, parasitics, sdc,
constrained, exceptions and size, and found the misses given in the
following table.

=============  ===============================================================
Check          Miss
=============  ===============================================================
slack          setup -14.9 ps at SS, func, ``u_merge.level1_q`` to an
               ``order2_q`` clone, 2 endpoints
slack          hold -9.1 ps at FF, func and shift, a ``cal_valid`` clone to
               ``u_geom_x`` ``addr_in``, 7 endpoints
clocks         clock-pin slew 162 ps at TT against 60 ps, 58 pins
electrical     slew 327 ps at SS against 320 ps on one buffer input
structure      ``axi_bresp[0]``, ``axi_rresp[0]`` constant and
               ``clus_data[12:0]`` unread, not yet listed
=============  ===============================================================

The clock-pin slews came from three places. The builder's last macro
buffers each drove two tiles up to 146 um apart (137 ps at ``u_tile_6``).
The SRAM clock pins, hung straight on last nets of the register tree, loaded
them to 72 fF (130 ps at SS on the registers beside ``u_geom_x``). The other
misses were on last nets of the merge's copies, with clusters of 20 sinks
over 30 um. The setup and hold misses are those that the second route after
the repair at global route left (section 3 of r08), less what extraction
took.

2 Fixes
=======

Each SRAM and each tile now has a BUFx4 of its own beside its clock pin. An
SRAM's buffer is fed from the net ahead of the nearest last buffer, so the
SRAM stays level with those registers, and a tile's from the builder's own
net. Clusters are 16 sinks over 20 um. The hold margin is 15 ps, and the
global route stage repairs slew, setup and hold a second time on its new
route, taken up incrementally. The structure exceptions stand in the top's
sign-off configuration with the specification's reasons.

3 Result
========

The figures of the two routes are given in the following table. Flow
figures are from the final report, with extracted parasitics and the SDC as
written.

==================================  ==============  ==============
Figure                              first route     second route
==================================  ==============  ==============
setup WNS, SS, func                 -14.9 ps (2)    +1.7 ps (0)
hold WNS, FF, func                  -10.0 ps (12)   0.0 ps (0)
hold WNS, FF, shift                 -10.0 ps (13)   0.0 ps (0)
worst setup slack at global route   +1.5 ps         +40.3 ps
worst hold slack at global route    -6.6 ps         +15.0 ps
router violations                   0               0
top's own cells                     41,118          41,904
==================================  ==============  ==============

The second route's figures come from the final report of its first finish,
before a stage that swaps the flavour of cells on failing paths after the
fill (flow/top_vt_swap.tcl) was added to the finish. That stage was still
running when this record was written, so it has not been seen to complete,
and the second route has had no sign-off run. Its clock-pin slew, IR drop
and RTL match are therefore not known.
