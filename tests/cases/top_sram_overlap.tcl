# ============================================================================
# top_sram_overlap.tcl: placed top with u_geom_y's SRAM on u_geom_x's
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set fixed [$block findInst u_front.u_geom_x.u_ram]
set moved [$block findInst u_front.u_geom_y.u_ram]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex [$fixed getLocation] 0] + 1000}] [lindex [$fixed getLocation] 1]
$moved setPlacementStatus FIRM
write_db $::env(BAD_ODB)
