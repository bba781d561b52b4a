=========================================
r03: tile clock tree, cloning and routing
=========================================

The placed tile of r02 was taken through cloning, clock tree synthesis,
shift-mode hold repair, global and detailed routing, antenna repair, fill and
GDS streaming (``make tile-final``), with the flow files of commit 6c3d766.
The report below is the flow's own (``flow/tile_final_report.tcl``) on
6_final.odb with parasitics extracted by OpenROAD. It is not a sign-off
figure.

The run's figures are given in the following table.

==================================  ======================
Figure                              Value
==================================  ======================
router violations                   0
antenna violations                  0
global-route overflow               0 (M2 47 %, M3 47 %)
worst setup slack, SS               +90.6 ps
worst hold slack, FF                +6.1 ps
clock latency, SS                   171 to 228 ps
clock skew, SS                      56 ps
pair-stage slack spread             115.8 ps (limit 150)
most loads on one flop              23 (limit 24)
SLVT share                          13.3 %
cells (taps and fill aside)         22,203
utilization after repair            68.1 %
==================================  ======================

Before the clock tree, the broadcast input registers, the operand-select
registers, the write-bank select, the reset tree and the pipeline's valid bits
drove more than 24 loads. Each was cloned by location from placed timing, 169
clones in all, and build/tile/reports/clones.rpt lists every clone with its
loads and its slack before and after. The bc_photon registers, for example, went from
+669.5 ps to +715.8 ps setup with 17 and 16 loads on the two copies.

The fanout check of the report was seen to fail when run with a limit of 4
loads (6_report_negative.rpt).

Not yet done at this run: the clones were left out of the scan chains (the
scan-shift simulation found 169 registers in no chain), and the tile's whole
sign-off run had not been made.
