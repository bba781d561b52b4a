# ============================================================================
# window_route.tcl: mass window ECO routed, filled and written
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_TCL)

read_stage 7_1_window_place
set ::clock_tree_built 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# Every net of a new cell, and every released net that lost or gained a pin
set new_cells [dict create]
set touched [dict create]
set file [open $build_dir/7_1_window_changes.txt]
foreach line [split [string trimright [read $file] "\n"] "\n"] {
  lassign $line kind name
  switch $kind {
    cell {
      dict set new_cells $name 1
    }
    net {
      dict set touched $name 1
    }
    default {
      error "7_1_window_changes.txt: cannot read '$line'"
    }
  }
}
close $file

foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no new cell $name in the placed database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_thread_count $::env(ECO_ROUTE_THREADS)
tee -variable route_log [list detailed_route \
  -output_drc $reports_dir/7_2_window_drc.rpt \
  -verbose 1]
set_thread_count $::env(THREADS)
set counts [regexp -all -inline -line {Number of violations = \d+} $route_log]
regexp {\d+} [lindex $counts end] violations

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect

write_stage 7_window
write_def $build_dir/7_window.def
write_verilog -remove_cells [concat $::env(FILL_MASTERS) $::env(TAP_CELL_NAME)] $build_dir/7_window.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Extracted after the database is written, and read as sign-off reads it
# (see eco.tcl).
set spef $reports_dir/7_2_window_route.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
read_top_constraints
read_spef -corner ss $spef
read_spef -corner ff $spef

set text "Mass window ECO, routed\n\n"
append text [format "%-40s %10d\n" "new cells" [dict size $new_cells]]
append text [format "%-40s %10d\n" "nets rerouted" $rerouted]
append text [format "%-40s %10s\n\n" "router violations" $violations]
append text [format "%-40s %10.1f ps\n" "setup worst slack, ss" [expr {[sta::worst_slack_scene ss max] * 1e12}]]
append text [format "%-40s %10.1f ps\n" "setup TNS, ss" [expr {[sta::total_negative_slack_scene_cmd ss max] * 1e12}]]
append text [format "%-40s %10.1f ps\n" "hold worst slack, ff" [expr {[sta::worst_slack_scene ff min] * 1e12}]]
append text [format "%-40s %10.1f ps\n" "hold TNS, ff" [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]]
append text "\nClock arrival at port registers, ss\n[port_register_spread "after the ECO"]"
append text "\n[format_cell_summary [cell_summary]]"
write_report 7_2_window_route.rpt $text
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
report_checks -path_delay min -scenes ff -fields {fanout cap slew}
