=====================================
Irenax-P0F runs
=====================================

Every run that decided something has a record in this folder. The following
table lists the runs in order. Slacks are at the slow corner for setup and the
fast corner for hold, in ps, from the flow's own reports (placement or
OpenROAD-extracted parasitics), not from sign-off. DRC is the router's count.
Area is the placed cell area of the level's own cells. A dash means that the
stage did not produce the figure.

======  ==========  =====  ================  ========  ========  =====  ========  =====  ==========  ======================================
Run     Commit      Level  Stage reached     WNS       TNS       Hold   Overflow  DRC    Area (um2)  Record
======  ==========  =====  ================  ========  ========  =====  ========  =====  ==========  ======================================
r01     1d820f9     tile   synthesis         -         -         -      -         -      2,609       r01_tile_sizing.rst
r02     09bd2c3     tile   placement         +65.8     0         +4.6   -         -      2,833       r02_tile_place.rst
r03     6c3d766     tile   routed, GDS       +90.6     0         +6.1   0         0      3,091       r03_tile_route.rst
r04     6c3d766     top    placement         +5.5      0         -8.1   -         -      4,900       r04_top_place.rst
r05     cd80028     top    placement         +3.0      0         -11.1  20,336    -      4,900       r05_top_place_twelve_chains.rst
r06     946045b     tile   routed, sign-off  +84.9     0         +4.8   0         0      3,100       r06_tile_signoff.rst
r07     5baa065     top    placement         +0.9      0         -4.0   0         -      4,869       r07_top_place_taller_band.rst
r08     5baa065     top    global route      +1.5      0         -6.6   0         -      5,534       r08_top_clock_tree_global_route.rst
r09     5baa065     top    routed, sign-off  -14.9     -15.1     -10.0  0         0      5,534       r09_top_route_signoff.rst
r10     6d623ed     top    routed            +1.7      0         0.0    0         0      -           r10_top_second_route.rst
r11     0c9c7e5     top    routed, sign-off  +1.7      0         0.0    0         0      5,602       r11_top_flavour_swap_signoff.rst
r12     be5fd19     top    ECO, sign-off     +10.6     0         +3.4   0         0      5,633       r12_top_grid_scan_names.rst
r13     8b89d34     tile   routed, sign-off  +86.5     0         +5.6   0         0      3,103       r13_clean_build_signoff.rst
r13     8b89d34     top    ECO, sign-off     +17.6     0         +5.3   0         0      5,672       r13_clean_build_signoff.rst
r14     636232c     top    routed, finished  +22.4     0         -1.9   0         0      -           r14_top_port_registers_partial.rst
r15     f8942d9     tile   routed, sign-off  +86.5     0         +5.6   0         0      3,103       r15_clean_build_clock_sinks.rst
r15     f8942d9     top    ECO, sign-off     +7.8      0         +10.1  0         0      5,687       r15_clean_build_clock_sinks.rst
r16     843428b     tile   routed, sign-off  +86.5     0         +5.6   0         0      3,103       r16_window_eco.rst
r16     843428b     top    ECO, sign-off     +7.8      0         +10.1  0         0      5,687       r16_window_eco.rst
r16     f86bf93     top    window ECO,       +7.8      0         -5.5   0         -      -           r16_window_eco.rst
                           placed
r17     fe8710e     top    window ECO,       -3423.6   -160092   +3.9   0         0      -           r17_window_eco_route.rst
                           routed
r18     69e4f0a     tile   routed, sign-off  +86.5     0         +5.6   0         0      3,103       r18_cluster_drain_rebuild.rst
r18     a51fcd2     top    ECO, sign-off     +9.1      0         +9.4   0         0      5,760       r18_cluster_drain_rebuild.rst
======  ==========  =====  ================  ========  ========  =====  ========  =====  ==========  ======================================

The RTL was frozen at commit 29921e1, after the assertions were armed only
once reset has acted, which the gate-level runs from a random start needed.
The cluster path mend of r18 (41b80f4 and a51fcd2) changed the top's RTL
after the freeze, for a bench run that failed on the frozen RTL.
At freeze the tile's die is 63.504 x 76.140 um (core 61.344 x 73.980 um)
at 62.3% starting utilization (r02, r06), and the top's die is 283.824 x 214.920 um, with four
tile columns at a pitch of 72.576 um, 9.072 um channels and a feeder band of
60.48 um (r07).

