# ============================================================================
# draw_window.tcl: the top with the mass window ECO's cells marked
# ============================================================================

# Runs in the GUI (openroad -gui), since only there can cells be
# highlighted. Wires are hidden, so that the cells show.
read_db $::env(LAYOUT_ODB)

source $::env(FLOW_DIR)/window_common.tcl
set marked 0
foreach name [dict get [read_window_changes $::env(LAYOUT_CHANGES)] cell] {
  # Brackets of a name are escaped in the database, and select reads a
  # pattern, so each escaped bracket is matched by a wildcard.
  incr marked [select -type Inst -name [string map {\\[ * \\] *} $name] -highlight 0]
}
puts "$marked cells marked"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_PNG)
exit
