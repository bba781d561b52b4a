# ============================================================================
# eco.tcl: last hold and slew fixes on a routed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
if {[env_list LEVEL_TCL] ne ""} {
  source $::env(LEVEL_TCL)
}

read_stage 6_final
set ::clock_tree_built 1

# Sign-off's functional mode times each scan input to the first flop of its
# chain, so that flop is a port register there: after the ECO of b91522c it
# read tile_rst_n[5] 51.0 ps from the mean, a flop that the level's list
# (port_registers in top_common.tcl, which leaves the scan inputs out) did
# not hold. In this stage the chain heads count too.
if {[info procs port_registers] ne ""} {
  rename port_registers data_port_registers
  proc port_registers {} {
    set registers [data_port_registers]
    # The paths are read whole before any pin is asked for its clocks,
    # which would free them.
    set cells {}
    foreach path [find_timing_paths -from [get_ports $::env(SCAN_IN_PORT)*] -path_delay max \
                    -scenes ss -group_path_count 100000 -endpoint_path_count 1] {
      lappend cells [get_cells -of_objects [get_property $path endpoint]]
    }
    foreach cell $cells {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin] && [get_full_name [get_property $pin clocks]] eq "clk"} {
        dict set registers [get_full_name $cell] $pin
      }
    }
    return $registers
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Port budgets count from the register nearest the mean clock arrival, which
# the SDC chooses as it is read, so the parasitics come first, as sign-off
# reads them. Read after the SDC, they left r15's top counting from a
# register chosen without wires, 46 ps after the mean: rst_n to
# trig_word[4] read -5.9 ps of setup there and +36.4 ps in sign-off's order,
# and the worst clk input hold +38.0 ps for +7.3 ps. Once the SDC has asked
# for an arrival, a load that it sets later is not timed until the
# parasitics are read again, so they are read once more after it. The
# flavour pass and the final report read in the same order.
set spef $reports_dir/6_2_eco_start.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
if {[info commands read_top_constraints] ne ""} {
  read_top_constraints
} else {
  read_constraints
}
read_spef -corner ss $spef
read_spef -corner ff $spef
set_layers
set_max_fanout $::env(CLONE_FANOUT) [current_design]
set block [ord::get_db_block]
set ps 1e12

proc electrical_violations {} {
  set count 0
  foreach kind {-max_slew -max_capacitance -max_fanout} {
    tee -quiet -variable log [list report_check_types $kind -violators]
    incr count [regexp -all -line {\(VIOLATED\)} $log]
  }
  return $count
}

proc timing_lines {title} {
  set text "$title\n"
  append text [format "%-28s %10.1f ps\n" "setup worst slack, ss" [expr {[sta::worst_slack_scene ss max] * 1e12}]]
  append text [format "%-28s %10.1f ps\n" "hold worst slack, ff" [expr {[sta::worst_slack_scene ff min] * 1e12}]]
  append text [format "%-28s %10.1f ps\n" "hold TNS, ff" [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]]
  append text [format "%-28s %10d\n" "slew, load, fanout misses" [electrical_violations]]
  return $text
}

set text "[timing_lines "Start, extracted parasitics, flow constraints"]\n"

# ----------------------------------------------------------------------------
# Connections before the fixes
# ----------------------------------------------------------------------------
# A net counts as changed when its pins, or their cells' places, differ
# after the fixes.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# ----------------------------------------------------------------------------
# Fixes
# ----------------------------------------------------------------------------
# Cells are not mirrored here, because every mirrored cell would cost its
# nets their wires.
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# The top's clock sinks on the extracted parasitics (top_common.tcl): a leaf
# over the slew target is split and port registers move toward the mean.
if {[info procs mend_clock_sinks] ne ""} {
  set clock_text [port_register_spread "before"]
  set lines [mend_clock_sinks eco]
  if {[llength $lines]} {
    append clock_text "[join $lines \n]\n"
  }
  append text "\nClock sinks, ss, extracted parasitics\n$clock_text"
}
set slew_margin [expr {[env_list ECO_SLEW_MARGIN] ne "" ? $::env(ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN)}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin [expr {[env_list ECO_HOLD_MARGIN] ne "" ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_MARGIN)}]

# The top keeps its cells in the band and out of the channels.
if {[info commands legalize_in_band] ne ""} {
  legalize_in_band -no_mirroring
} else {
  detailed_placement
}
global_route -end_incremental

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    incr touched
  }
}
append text [format "%-28s %10d\n" "cells added" [expr {[llength [$block getInsts]] - $cells_before}]]
append text [format "%-28s %10d\n" "nets changed" $touched]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The router of a fresh session does not take up a block in which only the
# changed nets have lost their wires: it left 3,070 nets open here. Every
# signal wire is destroyed instead, and the block is routed again on its
# guides, which global routing has brought up to date.
if {$touched} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_thread_count [expr {[env_list ECO_ROUTE_THREADS] ne "" ? $::env(ECO_ROUTE_THREADS) : $::env(ROUTE_THREADS)}]
  tee -variable route_log [list detailed_route \
    -output_drc $reports_dir/6_2_eco_drc.rpt \
    -verbose 1]
  set_thread_count $::env(THREADS)
  set counts [regexp -all -inline -line {Number of violations = \d+} $route_log]
  regexp {\d+} [lindex $counts end] violations
  append text [format "%-28s %10s\n" "router violations" $violations]
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect

write_stage 6_1_eco
write_def $build_dir/6_1_eco.def
write_verilog -remove_cells [concat $::env(FILL_MASTERS) $::env(TAP_CELL_NAME)] $build_dir/6_1_eco.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Extracted afresh from the new wires, after the database is written.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
append text "\n[timing_lines "End, extracted parasitics, flow constraints"]"
if {[info procs port_register_spread] ne ""} {
  append text "\nClock arrival at port registers, ss\n[port_register_spread "after the ECO"]"
}
append text "\n[format_cell_summary [cell_summary]]"
write_report 6_2_eco.rpt $text
