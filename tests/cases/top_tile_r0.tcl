# ============================================================================
# top_tile_r0.tcl: top floorplan with lower tile u_tile_5 unmirrored
# ============================================================================

read_db $::env(GOOD_ODB)
set inst [[ord::get_db_block] findInst u_tile_5]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db $::env(BAD_ODB)
