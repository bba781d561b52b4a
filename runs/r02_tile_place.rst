=====================================
r02: tile placement at 941 ps
=====================================

The tile was taken from synthesis through scan swap, timing-driven placement,
scan stitching and detailed placement by ``make tile-place``, then reported by
``make tile-report``. The synthesized netlist is that of commit 1d820f9, and
the same netlist is rebuilt byte for byte at commit 09bd2c3. Timing uses
placement parasitics, ideal clocks, the functional SDC as written, 5% OCV and
the 30 ps and 8 ps uncertainties.

The run's figures are given in the following table.

==================================  ======================
Figure                              Value
==================================  ======================
cells placed (taps aside)           20,143
registers, all SDFH scan flops      2,737
clock gates                         32
cell area                           2,833 um2
die                                 63.936 x 76.680 um
utilization with taps               62.1 %
SLVT share                          12.4 %
worst setup slack, SS               +65.8 ps
worst hold slack, FF                +4.6 ps
scan chains                         8 of 342 to 343 flops
==================================  ======================

The worst setup slack by pair stage ran from +66.2 ps (p11) to +221.0 ps
(p06), a spread of 155 ps at placement. The tightest paths are the distance,
compare and list load of p11 and the scheduler's slot counter into the
operand-select registers. The target of this stage, a worst setup slack no
worse than -47 ps, is met with 113 ps to spare.

Excerpt of build/tile/reports/3_place_timing.rpt::

  setup worst slack, ss              65.8 ps  (7.0 % of the period)
  hold worst slack, ff                4.6 ps
  p06                   221.0         88          0 p05
  p11                    66.2        330          0 p10

An earlier placement of a previous cut of the pipeline, with the distance in
p12, gave +37.3 ps and a spread of 192 ps, which led to moving the distance
into p11 and re-cutting the root stages.
