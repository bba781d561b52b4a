============================================
r07: top placement with a taller feeder band
============================================

The top was resynthesized after the RTL's assertion guards changed (36,063
cells, 32,774 of them logic) and placed first on the floorplan of r05, with
its band of 48.06 um. Its global route was then measured in sessions of its
own on the placed database, with and without the router's extra iterations.
The band was made 60.48 um tall, and the top was placed again
(``make top-place``, ``make top-report``). Timing uses placement parasitics,
ideal clocks at the top and the routed tile's views.

The router's table for the band of 48.06 um, with 30 extra iterations, was
the following (33 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              420694        177806           42.26%             2 /  0 / 130
    M4              421699        149428           35.43%             4 /  1 / 580
    M6              306190         91241           29.80%             5 /  1 / 8032
    Total          2732435        818835           29.97%            13 /  7 / 8920

1 Cause
=======

The router's congestion file put the overflow on horizontal edges at the
x of the four 256x32 SRAMs (109 to 170 um) and in the pockets between them.
Each SRAM obstructs M1 to M4 over its full 42 um, and its halo reached the
band's edges, so only M6 crossed it along the band, with 3 um of the lower
layers above and below. Counted from the placed pins, 650 to 870 nets cross
the band at those x, mostly the tiles' lists into the merge, the merge's
first level, the broadcast and the calibration read data. M6 over 42 um,
less its straps and the 0.25 adjustment, gives about 420 tracks.

Without extra iterations the router left pattern routes through the tiles
(capacity 0) as overflow, which is why the table of one pass (17,189) showed
overflow inside the lower tile row as well. The report now runs 30 extra
iterations.

2 Fix
=====

The band is 60.48 um tall (``BAND_HEIGHT``), which leaves 9.24 um of full
routing above and below every 256x32 SRAM and keeps the SRAMs, their order
and the channels as they were. The die grows to 283.824 x 214.920 um, within
the specification's die of about 290 by 215 um, and the specification's
floorplan section gives the new band and its reason. The floorplan check's
band target of 48 um must follow.

In the same run the top's own chains were cut by the copies that cloning
will add behind each register over the fanout limit, at most four a
register (``CLONE_MAX_COPIES``), because a trial of the cloning on equal
chains stopped at 530 flops on one chain with eight copies, and at 514 with
four. The eleven clk chains now hold 444 to 492 flops, 489 to 495 with the
expected copies.

3 Result
========

The figures before and after are given in the following table. Overflow
counts are from the router's own table, with 30 extra iterations.

==================================  ==============  ==============
Figure                              band 48.06 um   band 60.48 um
==================================  ==============  ==============
die                                 283.824 x       283.824 x
                                    202.500 um      214.920 um
band free of SRAM halos             9,607 um2       13,167 um2
band utilization with taps          52.6 %          38.3 %
top's own cells, placed             35,524          35,319
worst setup slack, SS               +12.0 ps        +0.9 ps
worst hold slack, FF                -9.7 ps (54)    -4.0 ps (26)
global-route overflow               8,920           0
global-route time                   33 min          50 s
==================================  ==============  ==============

The worst setup path is still the one of r05, from the ``rst_n`` port to the
trigger word's registers at the east end (+0.9 ps). The floorplan check was
not run on this database before its band target changed.
