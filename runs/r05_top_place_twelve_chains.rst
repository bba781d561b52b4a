===========================================================
r05: top placement with twelve chains and routed tile views
===========================================================

The top was rebuilt from synthesis after its own chains went from ten to
twelve (commit 09bd2c3), with the tile timed by views written from the routed
tile, with its extracted parasitics and propagated clock (commit cd80028).
Timing uses placement parasitics and ideal clocks at the top, the functional
SDC as written, 5% OCV and 10% on the SRAMs. A global route was run only to
measure congestion.

The run's figures are given in the following table.

==================================  ======================
Figure                              Value
==================================  ======================
die                                 283.824 x 202.500 um
channels                            3 x 9.072 um
top's own cells, synthesized        36,034 (32,731 logic)
top's own cells, placed             35,523
SLVT share, placed                  14.9 %
band utilization with taps          52.6 %
worst setup slack, SS               +3.0 ps
worst hold slack, FF                -11.1 ps (39 endpoints)
global-route overflow               20,336
chains                              11 x 466 or 467 on clk, 1 x 124 on axi_clk
==================================  ======================

The worst setup paths run from the ``rst_n`` port to the trigger word's
release, whose 78 um unbuffered run up the centre channel costs 124 ps. The
hold misses are at the calibration write data into the gain SRAMs and at the
broadcaster, before any hold repair.

The global route overflows on M4, M6 and M2, over the four 256x32 SRAMs, where
only M6 is left for horizontal signals. Moving the matcher west of the
geometry SRAMs, so that the 512-bit peak maps no longer cross them, and
staggering the event buffers took the overflow from about 75,000 to 20,336.
This is not routable yet, and the remaining fixes (signals on M8 over the
SRAMs, a taller band or turned SRAMs) each change the specification's
floorplan. The router's extra congestion iterations stopped on GRT-0229, so
the figure comes from one pass.

The tile's views give a clock-to-output of about 268 ps at SS, of which about
145 ps is the tile's clock insertion delay, so the top's tree must be built to
match it.
