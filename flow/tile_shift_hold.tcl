# ============================================================================
# tile_shift_hold.tcl: hold repair of the scan shift paths
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 4_2_cts
set_layers

# The shift constraints are read as written, in a session of their own,
# because the port delays of the functional ones already hold a reference
# pin that a second mode could not replace.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# OpenSTA passes no clock through a gate whose test enable is held high, so
# the store's gated slots are unclocked here. Their scan paths were repaired
# in the clock tree stage, where the enable is free.
set text "Shift mode before repair\n"
append text [format "%-28s %10.1f ps\n" "hold worst slack, ff" [expr {[sta::worst_slack_scene ff min] * 1e12}]]

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
append text "\nShift mode after repair, placement parasitics\n"
append text [format "%-28s %10.1f ps\n" "setup worst slack, ss" [expr {[sta::worst_slack_scene ss max] * 1e12}]]
append text [format "%-28s %10.1f ps\n" "hold worst slack, ff" [expr {[sta::worst_slack_scene ff min] * 1e12}]]
append text [format "%-28s %10.1f ps\n" "hold TNS, ff" [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]]
append text "\n[format_cell_summary [cell_summary]]"
write_report 4_3_shift_hold.rpt $text

write_stage 4_3_shift_hold
