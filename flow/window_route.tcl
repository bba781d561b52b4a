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

# Only the touched nets get new wires, on the guides of the placement
# stage's incremental global route; every other net keeps the released
# wires.
lassign [route_nets [dict keys $touched] $reports_dir/7_2_window_drc.rpt \
  $build_dir/7_2_window_access.txt] rerouted violations

# Every net of two pins or more must have its wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}

write_stage 7_2_window_route

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Extracted after the database is written
read_extracted $reports_dir/7_2_window_route.spef

set text "Mass window ECO, routed, before its last repair\n\n"
append text [format "%-40s %10d\n" "new cells" [dict size $new_cells]]
append text [format "%-40s %10d\n" "nets that need new wires" [dict size $touched]]
append text [format "%-40s %10d\n" "nets routed again" $rerouted]
append text [format "%-40s %10s\n\n" "router violations" $violations]
append text [timing_lines "Routed, extracted parasitics, flow constraints"]
write_report 7_2_window_route.rpt $text
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
report_checks -path_delay min -scenes ff -fields {fanout cap slew}
