# ============================================================================
# global_route.tcl: global route, repair and antennas
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
if {[env_list LEVEL_TCL] ne ""} {
  source $::env(LEVEL_TCL)
}
set top [expr {$::env(LEVEL) eq "top"}]

read_stage 4_3_shift_hold
set ::clock_tree_built 1
if {$top} {
  read_top_constraints
} else {
  read_constraints
}
set_layers
set_max_fanout $::env(CLONE_FANOUT) [current_design]

if {$top} {
  set shelf [open_routing_shelf]
}

# The placed tile's congestion map has M2 and M3 at about 40% and the upper
# layers nearly idle, so the lower layers lose more of their tracks. Against
# a flat 0.25, this cut the router's first-pass violations from 6,989 to
# 5,301.
foreach {layer adjustment} [env_list LAYER_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc congestion_table {log} {
  set start [string first "Final congestion report" $log]
  set end [string first "Total wirelength" $log $start]
  if {$start < 0 || $end < 0} {
    error "no congestion report in the router's output"
  }
  return "[string range $log $start [expr {[string first "\n" $log $end] - 1}]]\n"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
tee -variable route_log [list \
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS) \
    -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose]
estimate_parasitics -global_routing
set text "Global route\n[congestion_table $route_log]\n"
append text "Timing before repair, global route parasitics\n"
append text [format_slack_figures [slack_figures 5_1_before]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {$top} {
  lassign [repair_global_route] route_log clock_text
} else {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
  global_route -start_incremental
  detailed_placement
  tee -variable route_log {global_route -end_incremental -verbose}
  check_placement -verbose
  global_connect
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so both normally find
# nothing. The repair runs all the same, so that a new LEF is obeyed.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports_dir/5_1_antennas.rpt

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
append text "\nAfter repair\n"
if {[catch {congestion_table $route_log} table]} {
  set table "The incremental route printed no congestion table.\n"
}
append text "$table\n"
append text "Timing after repair, global route parasitics\n"
append text [format_slack_figures [slack_figures 5_1_global_route]]
if {$top} {
  append text "\nClock sinks, ss\n$clock_text"
  append text [port_register_spread "global route"]
}
append text "\n[format_cell_summary [cell_summary own]]"
write_report 5_1_global_route.rpt $text

if {$top} {
  odb::dbObstruction_destroy $shelf
}
write_stage 5_1_grt
