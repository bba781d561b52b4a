=====================================
r04: top placement at 941 ps
=====================================

The top was synthesized by ORFS with the tiles and SRAMs as cells, floorplanned
as two rows of four tiles around the feeder band (the lower row mirrored), given
its grid up to M9, scan-swapped, placed and stitched (``make top-place``), with
the tile timed by its ideal-clock views from the placed tile of r02. The flow
is that of commit 6c3d766, with ten chains of the top's own. Timing uses
placement parasitics, ideal clocks, the functional SDC as written, 5% OCV and
10% on the SRAMs.

The run's figures are given in the following table.

==================================  ======================
Figure                              Value
==================================  ======================
die                                 283.824 x 202.500 um
top's own cells (taps aside)        35,631
  logic, buffers and ties aside     32,731
registers, all SDFH scan flops      5,252
band utilization with taps          52.7 %
SLVT share                          14.9 %
worst setup slack, SS               +5.5 ps
worst hold slack, FF                -8.1 ps (21 endpoints)
==================================  ======================

A first placement of the same netlist missed setup by 54 ps on two groups of
paths: the plane thresholds from the register file into all 256 peak
comparisons of plane X, and the tile lists into the merge's first level. The
floorplan and placement settings were then changed in the same session (the
die grew from 282.528 to 283.824 um and the band's free area from 9,457 to
9,607 um2), and the worst slack came to +5.5 ps. The settings of that run are
the ones committed in 6c3d766, but the individual changes and their separate
effects were not recorded. The hold misses are at the event buffers' inputs,
and are left to the clock tree and hold repair.

The top's own logic is 32,731 cells against the plan's estimate of 17,000,
within the specification's ceiling of 34,000. The merge (seven joins of about
1,200 cells and their registers) and the three peak maps per plane are most of
the difference. The planned size of the top is corrected to about 33,000 cells.

The scan-shift simulation found the top's own nine clk chains at 569 to 570
flops, over the limit of 512. The top now has eleven clk chains (commit
09bd2c3), which stitch at 466 or 467 flops each.
