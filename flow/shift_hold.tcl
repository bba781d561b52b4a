# ============================================================================
# shift_hold.tcl: hold repair of the scan shift paths
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
if {[env_list LEVEL_TCL] ne ""} {
  source $::env(LEVEL_TCL)
}
set top [expr {$::env(LEVEL) eq "top"}]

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
# the registers behind the gates (the tile's store slots, the top's merge
# levels) are unclocked here. Their scan paths were repaired in the clock
# tree stage, where the enable is free.
set before [slack_figures 4_3_shift_before]

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# The top keeps its cells in the band and out of the channels.
if {$top} {
  legalize_in_band
} else {
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set text "Shift mode before repair, placement parasitics\n[format_slack_figures $before]"
append text "\nShift mode after repair\n[format_slack_figures [slack_figures 4_3_shift_hold]]"
append text "\n[format_cell_summary [cell_summary own]]"
write_report 4_3_shift_hold.rpt $text

write_stage 4_3_shift_hold
