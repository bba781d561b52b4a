# ============================================================================
# window_route.tcl: mass window ECO nets routed
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_TCL)
source $::env(FLOW_DIR)/window_common.tcl

read_stage 7_1_window_place
set ::clock_tree_built 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# Every net of a new cell, and every released net that lost or gained a pin
set changes [read_window_changes $build_dir/7_1_window_changes.txt]
set new_cells [dict create]
set touched [dict create]
foreach name [dict get $changes cell] {
  dict set new_cells $name 1
}
foreach name [dict get $changes net] {
  dict set touched $name 1
}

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

# The touched nets lose their wires inside an incremental global route,
# which gives them new guides, and the detailed route that follows in the
# same session routes only them. A router started in a session of its own
# took up such a block only partly (see eco.tcl).
set_layers
global_route -start_incremental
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

tee -variable global_log {global_route -end_incremental -verbose}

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

write_stage 7_2_window_route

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

set text "Mass window ECO, routed, before its last repair\n\n"
append text [format "%-40s %10d\n" "new cells" [dict size $new_cells]]
append text [format "%-40s %10d\n" "nets rerouted" $rerouted]
append text [format "%-40s %10s\n\n" "router violations" $violations]
append text [timing_lines "Routed, extracted parasitics, flow constraints"]
write_report 7_2_window_route.rpt $text
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
report_checks -path_delay min -scenes ff -fields {fanout cap slew}
