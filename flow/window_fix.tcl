# ============================================================================
# window_fix.tcl: last repair of the routed mass window ECO
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_TCL)
source $::env(FLOW_DIR)/window_common.tcl

read_stage 7_2_window_route
set ::clock_tree_built 1
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released and placed cells
# ----------------------------------------------------------------------------
# The released cells are those that the placement stage did not add. Every
# cell here now keeps its place, so a repair moves only its own buffers.
set added [dict create]
foreach name [dict get [read_window_changes $build_dir/7_1_window_changes.txt] cell] {
  dict set added $name 1
}

set start_status [dict create]
set start_masters [dict create]
set placed_status [dict create]
set placed_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set placed_status $name [$inst getPlacementStatus]
  dict set placed_masters $name [[$inst getMaster] getName]
  if {![dict exists $added $name]} {
    dict set start_status $name [$inst getPlacementStatus]
    dict set start_masters $name [[$inst getMaster] getName]
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
read_extracted $reports_dir/7_3_window_fix_start.spef
set_layers
set_max_fanout $::env(CLONE_FANOUT) [current_design]

set text "Mass window ECO, last repair on the routed top\n\n"
append text [timing_lines "Routed, extracted parasitics, flow constraints"]
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
report_checks -path_delay min -scenes ff -fields {fanout cap slew}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired only where it misses, and hold to the ECO's margin, on
# the patch alone and on the extracted parasitics. No incremental global
# route is open: in the first trial of this stage the repair stopped with
# RSZ-0074 (a net's global route reached one of its four pins) on a routed
# database, with or without a global route of the whole top first.
hold_released 1
if {[sta::worst_slack_scene ss max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap \
    -skip_buffer_removal
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_vt_swap \
  -skip_crit_vt_swap -skip_buffer_removal
set restored [restore_released_masters]
hold_released 0

# Cells that the repair added or resized, and their nets
set repair_cells 0
set changed 0
set repair_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_masters $name]} {
    incr repair_cells
  } elseif {[[$inst getMaster] getName] eq [dict get $placed_masters $name]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set repair_nets [$net getName] 1
    }
  }
}
# Nets that lost a pin to a repair buffer keep wires to the pin they lost,
# and are among the nets of the buffer.

# Signal nets that the route stage's last violations name are routed again
# too: in r17 its route kept one or two spacing violations to VSS for nine
# passes before it cleared them.
set drc_nets 0
set file [open $reports_dir/7_2_window_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "7_2_window_drc.rpt names net $name, which the database does not have"
    }
    if {![$net isSpecial] && ![dict exists $repair_nets $name]} {
      dict set repair_nets $name 1
      incr drc_nets
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# A repair is legalised with every cell of the routed top locked. An
# incremental global route, opened after a global route of the whole top in
# this session, gives the repair's new nets their guides when it ends (on a
# routed database the whole-top route itself routes nothing, and an
# incremental route opened without it gave a new net no guide in a trial).
# Only the repair's nets are routed again; every other net keeps its wires,
# and a released net that lost a pin to a buffer keeps its guides.
set violations 0
set rerouted 0
if {$changed} {
  # Cells that the repair resized may move in the legalisation
  set start_status [dict create]
  dict for {name status} $placed_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq [dict get $placed_masters $name]} {
      dict set start_status $name $status
    }
  }
  legalize_new_cells
  set shelf [start_incremental_route]
  tee -variable global_log {global_route -end_incremental -verbose}
  odb::dbObstruction_destroy $shelf
}
if {$changed || $drc_nets} {
  lassign [route_nets [dict keys $repair_nets] $reports_dir/7_3_window_drc.rpt \
    $build_dir/7_3_window_access.txt] rerouted violations
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_MASTERS)
set fill_masters [lmap name $::env(FILL_MASTERS) {[ord::get_db] findMaster $name}]
check_placement -verbose
global_connect

# Every cell that the ECO added, fill aside, for the layout picture
set file [open $build_dir/7_window_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]] && [$inst getMaster] ni $fill_masters} {
    puts $file "cell [$inst getName]"
  }
}
close $file

write_stage 7_window
write_def $build_dir/7_window.def
write_verilog -remove_cells [concat $::env(FILL_MASTERS) $::env(TAP_CELL_NAME)] $build_dir/7_window.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set spef $reports_dir/7_3_window_fix_end.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
append text "\n"
append text [format "%-40s %10d\n" "repair cells added" $repair_cells]
append text [format "%-40s %10d\n" "released cells restored" $restored]
append text [format "%-40s %10d\n" "cells added or resized" $changed]
append text [format "%-40s %10d\n" "nets with route violations" $drc_nets]
append text [format "%-40s %10d\n" "nets routed again" $rerouted]
append text [format "%-40s %10s\n\n" "router violations" $violations]
append text [timing_lines "End, extracted parasitics, flow constraints"]
append text "\nClock arrival at port registers, ss\n[port_register_spread "after the ECO"]"
append text "\n[format_cell_summary [cell_summary]]"
write_report 7_3_window_fix.rpt $text
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
report_checks -path_delay min -scenes ff -fields {fanout cap slew}
