=====================================
r01: tile sizing at first synthesis
=====================================

The tile was synthesized with the project's ORFS settings (``make tile-synth``,
slow corner, LVT, RVT and SLVT, no full-adder map) at three values of
``NUM_PHOTONS``, with the RTL of commit 1d820f9. The runs at 12 and 14 used a
scratch copy of the package in the build folder, and only the value of
``NUM_PHOTONS`` differed. Cell counts are Yosys's, from ``synth_stat.txt``.

The results are given in the following table.

=============  =========  ==============  ===================================
NUM_PHOTONS    Cells      Area (um2)      Event interval (cycles)
=============  =========  ==============  ===================================
12             18,237     2,329           16
14             20,017     2,538           16
16             20,429     2,609           16
=============  =========  ==============  ===================================

The tile is largest at 16, the top of the range that the 16-cycle interval
allows, so ``NUM_PHOTONS`` stays at 16. It is still 21% short of the planned
26,000 cells. Nothing was added to reach the plan, so the planned size of the
tile is corrected to about 20,500 cells. The floorplan outline follows from the
synthesized area, not from the plan's estimate.
