==================================================================
r11: flavour swaps after the fill, and the second route signed off
==================================================================

The second route of r10 was finished (``make top-finish``), reported
(``make top-final-report``), extracted and handed off (``make top-spef``,
``make top-views``, ``make top-handoff``). Sign-off then ran on it with every
group but the function groups (``signoff run signoff/p0f_top.toml --only
... --out build/signoff/top-final``), with drc, gatesim and the drop in runs
of their own.

1 Setup and slew after the route
================================

The first finish of the second route read setup -14.2 ps at one merge
endpoint in its final report, where an OR3x1 drives 24 fF in a stage of
179 ps::

    1   24.0  377.1  178.7 1121.7 ^ _38271_/Y (OR3x1_ASAP7_75t_R)
                             -14.2   slack (VIOLATED)

After the fill, cells on paths that still miss setup at SS now take the
next faster flavour of the same size (RVT to LVT, LVT to SLVT), in
``flow/top_vt_swap.tcl``. No cell moves and no wire changes, and the session
that reads the extraction never writes the database. Nine cells changed and
setup came to +1.7 ps. The figures of r10's table for the second route were
read at this point, after the swap. A sign-off run of this layout then found
372 ps of slew at SS on ``place3130/A`` against 320 ps, at the end of an
85 um net that another OR3x1 drives across the merge, so the drivers of nets
over their slew limit now take a faster flavour too. With ten cells changed
the flow's report read the following::

    PASS func setup: worst 1.7 ps at ss
    PASS func hold: worst 0.0 ps at ff
    PASS shift setup: worst 4429.5 ps at ss
    PASS shift hold: worst 0.0 ps at ff
    PASS register fanout: at most 24 loads, limit 24
    PASS SLVT share: 10.4 % of the top's own cells, limit 32 %

2 Sign-off
==========

The whole sign-off run on this layout (``signoff run signoff/p0f_top.toml -j 6
--record``, configuration of commit 0c9c7e5) ends as follows::

    OPEN  ir           0 of 2 items passed, 658 s
            fail drop/VDD: 2.8209 % (at most 2), 19.7 mV at u_front.u_gain_lo.u_ram (144.58, 107.568)
            fail drop/VSS: 2.669 % (at most 2), 18.7 mV at u_front.u_gain_lo.u_ram (144.58, 107.184)
    OPEN  rtl          4 of 6 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 1642 s
    SIGNOFF OPEN p0f_top (not signed off): 27 passed; open: rtl, ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them slack, clocks, electrical, gatesim (24
of 24 runs), equiv and levels, so the pending rows for slack, clocks and
electrical were removed. The figures of the first and the second route are
given in the following table.

==================================  ==============  ==============
Figure (sign-off)                   r09             r11
==================================  ==============  ==============
worst setup slack                   -14.9 ps        +1.7 ps
worst hold slack                    -9.1 ps         +2.6 ps
clock-pin slew at TT                162.2 ps        55.0 ps
clock latency, skew                 418, 147 ps     415, 99 ps
port skew                           33.4 ps         44.6 ps
pins over the slew limit            1               0
placed cells                        41,118          41,904
cell area                           5,534 um2       5,602 um2
power                               89.4 mW         89.7 mW
static IR drop, VDD and VSS         3.09, 3.01 %    2.82, 2.67 %
==================================  ==============  ==============

The drop was 3.10% and 3.01% on the second route with the feed points of
r09, a 10 um pad on every other M9 strap pair, its rows every 50 um from
32.46 um up. The rows now stand centred on the die, so that the middle one
runs along the band, where the top's own cells and SRAMs draw their
current, and the drop came to 2.82% and 2.67%, still over the top's 2% and
worst at the SRAM of ``u_gain_lo``. The grid over the band was not changed.

3 Not done
==========

The rtl check is as in r09 (4,120 of 5,513 registers not shown equal). The
201 column copies of the broadcast are still on no scan chain: the eleven
clk chains hold 5,413 flops with the clones, and the copies would take them
to 5,614 against 5,632 places, which leaves no room for the chains'
imbalance. The top's ECO stage was not run.
