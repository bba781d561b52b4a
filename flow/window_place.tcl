# ============================================================================
# window_place.tcl: mass window cones built and placed in the top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_TCL)
source $::env(FLOW_DIR)/window_common.tcl
package require json

read_db $::env(WINDOW_START)
set ::clock_tree_built 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix window_eco

set file [open $::env(WINDOW_CONES)]
set cones [json::json2dict [read $file]]
close $file

# The released top's parasitics come before the SDC and again after it, as
# sign-off reads them (see eco.tcl).
read_spef -corner ss $::env(WINDOW_START_SPEF)
read_spef -corner ff $::env(WINDOW_START_SPEF)
read_top_constraints
read_spef -corner ss $::env(WINDOW_START_SPEF)
read_spef -corner ff $::env(WINDOW_START_SPEF)
set_layers
set_max_fanout $::env(CLONE_FANOUT) [current_design]





# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_status [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set registers_before 0
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} {
    incr registers_before
  }
}

# Released nets that lose pins: the old D nets of the changed registers and
# the nets of the gates swept after them. Nets that reach a new cell are
# found from the new cells in the route stage.
set lost [dict create]

# Area of the band's rows in bins, fill included, for the spreading of the
# new cells
set placeable [bin_areas [$block getInsts]]

# The global route follows every change of this stage incrementally, so
# that the database carries guides for the new and changed nets.
remove_fillers
set shelf [start_incremental_route]

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
# The cone gates keep their synthesized names behind a prefix, since those
# names are taken in the release. New registers keep theirs and take the
# scan twin of their flop.
set new_insts {}
set new_nets [dict create]

proc new_net {name} {
  global new_nets block prefix
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block "${prefix}_$name"]
  }
  return [dict get $new_nets $name]
}

foreach cell [dict get $cones cells] {
  set master [[ord::get_db] findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell type]"
  }
  set name "${prefix}[dict get $cell name]"
  lappend new_insts [odb::dbInst_create $block $master $name]
}

set new_registers {}
foreach register [dict get $cones registers] {
  set twin [scan_twin [dict get $register type]]
  if {$twin eq ""} {
    error "[dict get $register name] has no scan twin ([dict get $register type])"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] \
              [database_name [dict get $register name]]]
  lappend new_insts $inst
  lappend new_registers $inst
}

# Internal nets and outputs
foreach cell [dict get $cones cells] {
  set inst [$block findInst "${prefix}[dict get $cell name]"]
  dict for {pin reference} [dict get $cell pins] {
    if {$reference eq "null"} {
      continue
    }
    if {[dict exists $reference net]} {
      [$inst findITerm $pin] connect [new_net [dict get $reference net]]
    }
  }
}
foreach register [dict get $cones registers] {
  set inst [instance [dict get $register name]]
  dict for {pin reference} [dict get $register pins] {
    if {[dict exists $reference net]} {
      [$inst findITerm $pin] connect [new_net [dict get $reference net]]
    } elseif {[dict exists $reference output]} {
      [$inst findITerm $pin] connect [odb::dbNet_create $block "${prefix}_[$inst getName]_$pin"]
    }
  }
}

# ----------------------------------------------------------------------------
# Changed sinks
# ----------------------------------------------------------------------------
# A register and its clones share one D net, and each takes the new cone.
set old_nets {}
set reconnected 0
foreach sink [dict get $cones sinks] {
  if {![dict exists $sink inst]} {
    error "a changed output port is not handled: [dict get $sink port]"
  }
  set inst [instance [dict get $sink inst]]
  set iterm [$inst findITerm [dict get $sink pin]]
  set old [$iterm getNet]
  set net [new_net [dict get [dict get $sink ref] net]]
  set members [list $iterm]
  if {$old ne "NULL"} {
    lappend old_nets $old
    dict set lost [$old getName] 1
    foreach other [$old getITerms] {
      set other_inst [$other getInst]
      if {$other ne $iterm && [$other getMTerm] eq [$iterm getMTerm]
          && [string match "[$inst getName]_clone*" [$other_inst getName]]} {
        lappend members $other
      }
    }
  }
  foreach member $members {
    $member disconnect
    $member connect $net
    incr reconnected
  }
}

# ----------------------------------------------------------------------------
# Cone inputs
# ----------------------------------------------------------------------------
# A released register drives the new gates from the least loaded of its
# copies, so that no flop passes the fanout limit. A released gate whose
# output the cones use gets its new loads before the sweep, which then
# keeps it.
proc copies {inst} {
  set result [list $inst]
  set d [[$inst findITerm D] getNet]
  foreach other [$d getITerms] {
    set other_inst [$other getInst]
    if {[string match "[$inst getName]_clone*" [$other_inst getName]]
        && [[$other getMTerm] getName] eq "D"} {
      lappend result $other_inst
    }
  }
  return $result
}

proc source_net {reference} {
  global block prefix
  if {[dict exists $reference net]} {
    return [new_net [dict get $reference net]]
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL"} {
      error "no port [dict get $reference port]"
    }
    return [$bterm getNet]
  }
  if {[dict exists $reference const]} {
    error "a constant input is not handled"
  }
  set inst [instance [dict get $reference inst]]
  set pin [dict get $reference pin]
  if {[is_register [$inst getMaster]]} {
    set best ""
    foreach copy [copies $inst] {
      set net [[$copy findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}_[$copy getName]_$pin"]
        [$copy findITerm $pin] connect $net
      }
      if {$best eq "" || [load_count $net] < [load_count $best]} {
        set best $net
      }
    }
    return $best
  }
  set iterm [$inst findITerm [database_name $pin]]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm $pin]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

foreach cell [concat [dict get $cones cells] [dict get $cones registers]] {
  if {[dict exists $cell pins CLK]} {
    set inst [instance [dict get $cell name]]
  } else {
    set inst [$block findInst "${prefix}[dict get $cell name]"]
  }
  dict for {pin reference} [dict get $cell pins] {
    if {$reference eq "null" || [dict exists $reference net] || [dict exists $reference output]} {
      continue
    }
    if {$pin eq "CLK"} {
      continue
    }
    [$inst findITerm $pin] connect [source_net $reference]
  }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Gates behind the old sink nets that no longer drive anything are removed,
# back to the registers.
set removed {}
set candidates [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master] || [$master isBlock] || [is_block $inst]} {
      continue
    }
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]]} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set lost [[$iterm getNet] getName] 1
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    lappend next {*}$inputs
  }
  set candidates [lsort -unique $next]
}
puts "[llength $removed] dead cells removed"

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the pins that it connects to, found
# over a few rounds, since new cells connect to each other.
set position [dict create]
foreach inst $new_insts {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || [[$iterm getMTerm] getName] in {SE SI}} {
        continue
      }

      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position [$other_inst getName]]} {
          set point [dict get $position [$other_inst getName]]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [pin_point $other]
        }
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {[dict get $position [$inst getName]] eq ""} {
    error "[$inst getName] connects to nothing placed"
  }
}

# Placed at the centres alone, the cones filled every free site around
# them: in r16 the route then kept 1,512 violations in one 20 x 10 um
# window at the register file. Each new cell goes instead to the bin
# nearest its centre where the cells, new ones included, stay within
# WINDOW_BIN_DENSITY of the row area and WINDOW_BIN_PINS signal pins a
# square micron. With the area limit alone, a route kept 656 violations
# after three passes in a 10 x 10 um window at the band's upper edge, where
# 156 new cells of 5.5 pins each had found room among sparse released ones
# (26 pins a square micron there).
set released_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    lappend released_insts $inst
  }
}
set spread [spread_cells $new_insts $position $placeable [bin_areas $released_insts]]
foreach inst $new_insts {
  $inst setLocation {*}[dict get $spread [$inst getName]]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------
# Each new register takes the clock leaf of the nearest register on the
# ungated clk, and joins the clk chain with a free place whose nearest flop
# is closest, right behind that flop.
set chains [read_chain_list $::env(WINDOW_CHAINS)]
set chain_of [dict create]
set index 0
foreach {ports flops} $chains {
  foreach flop $flops {
    dict set chain_of $flop $index
  }
  incr index 2
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]] || $inst in $new_registers} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  if {![dict exists $leaves [$clock getName]]} {
    dict set leaves [$clock getName] [expr {[clock_head $clock] eq [list $::env(CLOCK_PORT) 0]}]
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set flop_points {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]] && $inst ni $new_registers} {
    lappend flop_points [list $inst [pin_point [$inst findITerm CLK]]]
  }
}

set chain_lines {}
foreach register $new_registers {
  set point [pin_point [$register findITerm CLK]]
  set clock_best ""
  set chain_best ""
  foreach entry $flop_points {
    lassign $entry inst inst_point
    set gap [distance $point $inst_point]
    set clock [[$inst findITerm CLK] getNet]
    if {[dict get $leaves [$clock getName]] && ($clock_best eq "" || $gap < [lindex $clock_best 1])} {
      set clock_best [list $clock $gap]
    }
    set name [$inst getName]
    if {![dict exists $chain_of $name]} {
      continue
    }
    set chain [dict get $chain_of $name]
    if {[llength [lindex $chains [expr {$chain + 1}]]] >= $::env(SCAN_MAX_LENGTH)} {
      continue
    }
    if {[lindex [lindex $chains $chain] 0] ni [env_list WINDOW_CHAIN_INPUTS]} {
      continue
    }
    if {$chain_best eq "" || $gap < [lindex $chain_best 1]} {
      set chain_best [list $inst $gap $chain]
    }
  }
  if {$clock_best eq "" || $chain_best eq ""} {
    error "no clock leaf or chain with a free place for [$register getName]"
  }
  [$register findITerm CLK] connect [lindex $clock_best 0]

  # Behind the chosen flop: its successor's scan input moves to the new
  # register's output.
  lassign $chain_best after gap chain
  set flops [lindex $chains [expr {$chain + 1}]]
  set position_in_chain [lsearch -exact $flops [$after getName]]
  [$register findITerm SE] connect [[$after findITerm SE] getNet]
  set output [[$register findITerm QN] getNet]
  if {$position_in_chain == [llength $flops] - 1} {
    error "[$after getName] ends its chain; the ECO does not move a scan output"
  }
  set next [find_instance [lindex $flops [expr {$position_in_chain + 1}]]]
  set scan_in [$next findITerm SI]
  set feed [$scan_in getNet]
  $scan_in disconnect
  [$register findITerm SI] connect $feed
  $scan_in connect $output
  set flops [linsert $flops [expr {$position_in_chain + 1}] [$register getName]]
  lset chains [expr {$chain + 1}] $flops
  dict set chain_of [$register getName] $chain
  lappend chain_lines [format "%-48s %-16s after %s" [$register getName] \
                         [lindex [lindex $chains $chain] 0] [$after getName]]
}

# ----------------------------------------------------------------------------
# Legalisation and repair
# ----------------------------------------------------------------------------
legalize_new_cells
window_parasitics
set text "Mass window cones in the released top, placed and repaired\n\n"
append text [timing_lines "Placed, released parasitics and placement estimates"]

# The repair runs on placement estimates for the new nets. Setup is
# repaired where it misses, since the released top has less slack than any
# margin. Hold is repaired to the ECO's margin here and checked again on the
# routed and extracted database.
hold_released 1
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set restored [restore_released_masters]

# With the incremental global route open, the timing repair legalises each
# of its buffers at once, and a wire buffer of the design repair that lies
# over a tile is beyond that legaliser's reach, so it is brought into the
# band first.
legalize_new_cells
hold_released 1
window_parasitics
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -format full_clock_expanded

# A released cell that the repair sized up is restored, which undoes part of
# the repair, so the repair runs once more on what is left.
foreach round {1 2} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_vt_swap \
    -skip_crit_vt_swap -skip_buffer_removal
  incr restored [restore_released_masters]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_vt_swap \
  -skip_crit_vt_swap -skip_buffer_removal
incr restored [restore_released_masters]
hold_released 0
puts "$restored released cells took their masters back"

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend new_insts $inst
  }
}
legalize_new_cells
tee -variable global_log {global_route -end_incremental -verbose}
odb::dbObstruction_destroy $shelf
window_parasitics
append text "\n[timing_lines "Repaired, released parasitics and placement estimates"]"

# Released cells gone after the sweep and the repair, fill aside
set masters_removed [dict create]
foreach entry $removed {
  dict set masters_removed [lindex $entry 0] [lindex $entry 1]
}
set removed {}
dict for {name status} $start_status {
  if {[$block findInst $name] eq "NULL" && ![string match $::env(WINDOW_FROZEN_FILL) $name]} {
    set master [expr {[dict exists $masters_removed $name] ? [dict get $masters_removed $name] : [dict get $start_masters $name]}]
    lappend removed [list $name $master]
  }
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# The route stage reroutes the nets of new cells and the nets that lost
# pins, which are listed here with the new cells.
set file [open $build_dir/7_1_window_changes.txt w]
foreach inst $new_insts {
  puts $file "cell [$inst getName]"
}
foreach name [dict keys $lost] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file "net $name"
  }
}
close $file

write_chain_list $build_dir/scan_chains_window.txt $chains
write_db $build_dir/7_1_window_place.odb

# Sign-off's frozen table: the released database is the start, and the
# exceptions are the new registers, which join the clock tree, and the
# removed gates. Its placement check leaves the fill out. The sign-off
# configuration includes a committed copy, which make compares with this
# one.
set file [open $build_dir/p0f_top-window.frozen.toml w]
puts $file "# p0f_top-window.frozen.toml: written by flow/window_place.tcl, do not edit"
puts $file ""
puts $file "\[frozen\]"
puts $file "start  = \"$::env(WINDOW_FROZEN_START)\""
puts $file "keep   = \[[join [lmap item $::env(WINDOW_FROZEN_KEEP) {format {"%s"} $item}] {, }]\]"
puts $file "reason = \"$::env(WINDOW_FROZEN_REASON)\""
puts $file "except = \["
foreach register $new_registers {
  puts $file "  \"[string map {\\ {}} [$register getName]]\","
}
foreach entry [lsort -index 0 $removed] {
  puts $file "  \"[string map {\\ {}} [lindex $entry 0]]\","
}
puts $file "\]"
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
append text [format "%-40s %10d\n" "cone cells from the patched synthesis" [llength [dict get $cones cells]]]
append text [format "%-40s %10d\n" "registers added" [llength $new_registers]]
append text [format "%-40s %10d\n" "register pins moved to new cones" $reconnected]
append text [format "%-40s %10d\n" "dead cells removed" [llength $removed]]
append text [format "%-40s %10d\n" "released nets that lost pins" [dict size $lost]]
append text [format "%-40s %10d\n" "cells added, repair included" [llength $new_insts]]
append text "\nNew registers on the scan chains\n[join $chain_lines \n]\n"
append text "\nRemoved cells\n"
foreach entry $removed {
  append text [format "  %-56s %s\n" {*}$entry]
}
write_report 7_1_window_place.rpt $text
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -path_delay max -scenes ss -fields {fanout cap slew}
report_checks -path_delay min -scenes ff -fields {fanout cap slew}
