# ============================================================================
# top_vt_swap.tcl: faster flavours on the routed top's failing paths
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl

# The extraction runs in a session of its own, because it drops the
# router's patches from the database that it reads. This session keeps the
# wires as routed and swaps masters of the same size only, so no wire moves.
# The level's FINAL_STAGE names the ECO's database, which is made after this
# stage, so the extraction is pointed at this stage's own.
exec env FINAL_STAGE=6_final openroad -exit -no_init -no_splash -threads $::env(THREADS) \
  $::env(FLOW_DIR)/tile_spef.tcl > $::env(BUILD_DIR)/logs/6_1_vt_swap_spef.log 2>@1

read_stage 6_final
set ::clock_tree_built 1
# The parasitics come first and again after the SDC, as in sign-off (see
# eco.tcl).
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef
read_constraints signoff
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef
set block [ord::get_db_block]
set ps 1e12

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# One flavour faster or slower, of the same size, or NULL
set flavour_steps [dict create faster {R L L SL} slower {SL L L R}]
proc flavour_step {inst direction} {
  if {![regexp {^(.*_ASAP7_75t_)(\w+)$} [[$inst getMaster] getName] -> base flavour]
      || ![dict exists $::flavour_steps $direction $flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[dict get $::flavour_steps $direction $flavour]]
}

# Cells of the reported paths by name, less those whose master matches skip
proc path_cells {skip args} {
  tee -quiet -variable log [list report_checks {*}$args -group_path_count 1000 \
                              -endpoint_path_count 1 -format full]
  set names {}
  foreach {line name master} [regexp -all -inline -line \
                                {^\s.*\s(\S+)/\S+ \((\S+_ASAP7_75t_\w+)\)$} $log] {
    if {![regexp $skip $master]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc swap {inst master} {
  lappend ::swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
  $inst swapMaster $master
}

# Each round takes the data cells of every path that misses setup at the
# slow corner one flavour faster, RVT to LVT and then LVT to SLVT. Registers,
# the clock network (not in these paths) and hold buffers keep theirs.
set swaps {}
set before_setup [expr {[sta::worst_slack_scene ss max] * $ps}]
set before_hold  [expr {[sta::worst_slack_scene ff min] * $ps}]
for {set round 0} {$round < 4 && [sta::worst_slack_scene ss max] < 0} {incr round} {
  set count 0
  set names [path_cells {^(SDF|DFF|ICG)} -path_delay max -scenes ss -slack_max 0]
  foreach name [lsearch -all -inline -not -regexp $names {^hold}] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [set master [flavour_step $inst faster]] eq "NULL"} {
      continue
    }
    swap $inst $master
    incr count
  }
  if {!$count} {
    break
  }
}

# The driver of each net whose slew is over its limit at the slow corner
# takes a faster flavour too. A weak gate that the repair left on an 85 um
# wire of the merge read 372 ps against 320 ps. Registers stay LVT, as
# planned, and a register's slow net is left to the ECO's repair.
proc slew_drivers {} {
  tee -quiet -variable log {report_check_types -max_slew -violators}
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $log] {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return [lsort -unique $drivers]
}

for {set round 0} {$round < 2} {incr round} {
  set count 0
  foreach inst [slew_drivers] {
    if {[is_register [$inst getMaster]]} {
      puts "[$inst getName] keeps [[$inst getMaster] getName] on a net over its slew limit"
      continue
    }
    if {[set master [flavour_step $inst faster]] ne "NULL"} {
      swap $inst $master
      incr count
    }
  }
  if {!$count} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold into the tiles
# ----------------------------------------------------------------------------
# Flat timing of both netlists reads hold into a tile about 3 ps worse than
# the tile's timing model does here (r11: -0.2 ps flat, +2.6 ps with the
# model, from a column copy of the broadcast). The cells of paths that end
# in a tile with less than 8 ps of hold slack at the fast corner take the
# next slower flavour, and a round that costs setup at the slow corner is
# undone. Registers stay LVT, as planned. Report and property times are
# in the SDC's unit, ps.
set tile_hold_margin 8

proc tile_hold_worst {} {
  set paths [find_timing_paths -path_delay min -scenes ff \
               -to [get_pins -of_objects [get_cells u_tile_*]]]
  if {![llength $paths]} {
    error "no hold path ends in a tile"
  }
  return [get_property [lindex $paths 0] slack]
}

set before_tile_hold [tile_hold_worst]
for {set round 0} {$round < 3} {incr round} {
  set setup_floor [expr {min(0.0, [sta::worst_slack_scene ss max])}]
  set round_swaps {}
  set names [path_cells {^(SDF|DFF|ICG)} -path_delay min -scenes ff -slack_max $tile_hold_margin \
               -to [get_pins -of_objects [get_cells u_tile_*]]]
  foreach name $names {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [set master [flavour_step $inst slower]] eq "NULL"} {
      continue
    }
    lappend round_swaps [list $inst [$inst getMaster]]
    swap $inst $master
  }
  if {![llength $round_swaps]} {
    break
  }
  if {[sta::worst_slack_scene ss max] < $setup_floor} {
    foreach item $round_swaps {
      lassign $item inst master
      $inst swapMaster $master
    }
    set swaps [lrange $swaps 0 end-[llength $round_swaps]]
    puts "hold round $round undone: setup fell below [expr {$setup_floor * $ps}] ps"
    break
  }
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $::env(FILL_MASTERS) $::env(TAP_CELL_NAME)] $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set not_lvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $master] && ![string match *_ASAP7_75t_L [$master getName]]} {
    incr not_lvt
  }
}

set text "Flavour swaps on the routed top, extracted parasitics, SDC as written\n\n"
append text [format "%-28s %10.1f ps\n" "setup worst slack before" $before_setup]
append text [format "%-28s %10.1f ps\n" "setup worst slack after" [expr {[sta::worst_slack_scene ss max] * $ps}]]
append text [format "%-28s %10.1f ps\n" "hold worst slack before" $before_hold]
append text [format "%-28s %10.1f ps\n" "hold worst slack after" [expr {[sta::worst_slack_scene ff min] * $ps}]]
append text [format "%-28s %10.1f ps\n" "hold into tiles before" $before_tile_hold]
append text [format "%-28s %10.1f ps\n" "hold into tiles after" [tile_hold_worst]]
append text [format "%-28s %10d\n" "registers not LVT" $not_lvt]
append text [port_register_spread "routed, clock arrival"]
append text [format "%-28s %10d\n\n" "cells swapped" [llength $swaps]]
foreach swap $swaps {
  append text [format "%-48s %-24s %s\n" {*}$swap]
}
write_report 6_1_vt_swap.rpt $text
puts "Registers not LVT: $not_lvt"
