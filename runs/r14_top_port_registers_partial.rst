=====================================================
r14: top with the port register fix, routed, partial
=====================================================

r14 rebuilt the top with the flow of commit 636232c, whose clock tree stage
balances the registers of every port but the scan inputs and enable and gives
a register far from its leaf buffer a buffer of its own (section 6 of r13's
record). The tile of r13 was reused unchanged. The build reached the routed
and finished top (6_final) before the end of the session; its ECO, its views
and every sign-off run are still to come, so r14 has no sign-off figure.

The port registers' clock arrival at SS against the mean of every ``clk``
register, from the flow's own reports, is given in the following table. The
flow reads the layout with placement, global-route and extracted parasitics in
turn, so the stages do not share one mean.

===========================  =========  ==============  ===============
Stage                        Registers  Earliest        Latest
===========================  =========  ==============  ===============
tree, after repair           910        -11.6 ps        +26.3 ps
global route                 910        -18.1 ps        +48.9 ps
routed (6_final, extracted)  910        -20.2 ps        +54.5 ps
===========================  =========  ==============  ===============

The latest register is ``u_regfile.cal_write_data[9]`` at every stage after
the tree. The tree stage found no leaf within 30 um that brought it nearer the
mean than +26 ps, and routing moved it 28 ps later, twice the drift of r13's
worst register. The fix therefore does not close the port skew item: the
spread must be judged and mended on routed parasitics, in the ECO stage or by
a tree stage that leaves margin for this drift.

Timing of r14 at global route was +39.4 ps setup and +13.9 ps hold (r13: +6.0
and +5.7 ps). The router ended with 0 violations in 30 minutes. The flavour
pass of the finish read -7.5 ps of setup before and +22.4 ps after its swaps,
and -1.9 ps of hold at FF, which the ECO repairs; no register left LVT. The
slew of the register that r13 hung 77 um from its leaf was not measured.

Sign-off's clocks check on the finished top
===========================================

In the next session, ``signoff run --only clocks`` (in a folder of its own)
read r14's finished database, 6_final, before any ECO. It failed on two
items:

- ``port_skew/func/SS/clk``: 51.4 ps against 47.05 ps at
  ``u_regfile.cal_write_data[9]`` (456.5 ps against a mean of 405.1 ps), 2 of
  918 port registers over; TT 42.0 ps and FF 36.4 ps passed.
- ``slew/func/TT`` (and shift): 88.6 ps against 60 ps at
  ``u_front.u_matcher.m2_strip_y_q[1]``, 7 of 5,738 pins over. Its leaf buffer
  drove nine registers beside it and seven 29 um away; the tree stage's rule
  gives a buffer only beyond 40 um.

The flow's figure in the table above (late arrival against the mean of late
arrivals) read +54.5 ps for that register. Sign-off judges each register by
its arrival midway between early and late, against the mean of those
midpoints: the flow's session, with its own extraction, read the midpoint at
the same +51.4 ps. The flow now uses that measure at every stage, and mends
the port registers and the split leaves again at global route and in the ECO
(see the following run).
