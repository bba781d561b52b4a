# ============================================================================
# draw_window.tcl: the top with only the mass window ECO's cells
# ============================================================================

# Cells can be highlighted only in the GUI, which cannot save an image
# here, so the session removes every standard cell that the ECO did not add
# (the database is not written) and draws the rest without wires.
read_db $::env(LAYOUT_ODB)
source $::env(FLOW_DIR)/window_common.tcl

set added [dict create]
foreach name [dict get [read_window_changes $::env(LAYOUT_CHANGES)] cell] {
  dict set added $name 1
}

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $added [$inst getName]]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
}
puts "$kept cells and blocks kept, of which [dict size $added] added by the ECO"

save_image -resolution $::env(LAYOUT_RESOLUTION) -area $::env(LAYOUT_AREA) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_PNG)
