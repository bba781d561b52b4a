# ============================================================================
# window_common.tcl: procedures of the mass window ECO stages
# ============================================================================

# Odb escapes the brackets of an escaped Verilog name.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
  return [find_instance [database_name $name]]
}

# The cells that the placement stage added and the released nets that lost
# pins there, as a dictionary of two lists
proc read_window_changes {path} {
  set changes [dict create cell {} net {}]
  set file [open $path]
  foreach line [split [string trimright [read $file] "\n"] "\n"] {
    if {![regexp {^(cell|net) (\S+)$} $line -> kind name]} {
      error "[file tail $path]: cannot read '$line'"
    }
    dict lappend changes $kind $name
  }
  close $file
  return $changes
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# Every released cell is locked, so that only the new cells find sites. The
# new cells are padded by a site on each side, to spread them where they
# crowd released logic at the register file and the merge. In r16 this took
# the route's first pass only from 32,191 to 31,543 violations.
proc legalize_new_cells {} {
  global block start_status
  set padded {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } elseif {[string first "\\" [$inst getName]] < 0} {
      lappend padded [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  legalize_far_into_band
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
  check_placement -verbose
  global_connect
}

# A global route of the whole top, with the shelf and layer adjustments of
# the top's global route stage. Returns the shelf's obstruction, which the
# caller removes before the database is written.
proc route_whole_top {} {
  set shelf [open_routing_shelf]
  foreach {layer adjustment} [env_list LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $::env(ROUTE_ITERATIONS)
  return $shelf
}

# An incremental global route from a global route of the whole top. Started
# without one, in a fresh session, it knows no route of any other net.
proc start_incremental_route {} {
  set shelf [route_whole_top]
  global_route -start_incremental
  return $shelf
}

# Every signal wire destroyed and the block routed again on its guides. The
# router stops after WINDOW_ROUTE_PASSES passes, so that a route that does
# not converge still ends and shows its violations. Returns the number of
# nets routed and the router's last count of violations.
proc route_every_net {report} {
  set_layers
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  set_thread_count $::env(ECO_ROUTE_THREADS)
  tee -variable log [list detailed_route -output_drc $report \
    -droute_end_iter $::env(WINDOW_ROUTE_PASSES) -verbose 1]
  set_thread_count $::env(THREADS)
  set counts [regexp -all -inline -line {Number of violations = \d+} $log]
  if {![llength $counts]} {
    error "the router printed no violation count"
  }
  regexp {\d+} [lindex $counts end] violations
  return [list $nets $violations]
}

# The layout extracted into a SPEF file and read with the constraints as
# sign-off reads them: parasitics, SDC, parasitics again (see eco.tcl)
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  read_top_constraints
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Placement estimates for every net, then the released top's extracted
# parasitics for the nets that it had, which keep their wires
proc window_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner ss $::env(WINDOW_START_SPEF)
  read_spef -corner ff $::env(WINDOW_START_SPEF)
}

proc timing_lines {title} {
  set text "$title\n"
  append text [format "%-40s %10.1f ps\n" "setup worst slack, ss" [expr {[sta::worst_slack_scene ss max] * 1e12}]]
  append text [format "%-40s %10.1f ps\n" "setup TNS, ss" [expr {[sta::total_negative_slack_scene_cmd ss max] * 1e12}]]
  append text [format "%-40s %10.1f ps\n" "hold worst slack, ff" [expr {[sta::worst_slack_scene ff min] * 1e12}]]
  append text [format "%-40s %10.1f ps\n" "hold TNS, ff" [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]]
  return $text
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Released cells are locked, and released nets that no new cell touches are
# held, so that a repair changes only the patch. The scan enable and clock
# pins of new registers do not count, since those nets are the released
# trees; a scan input does, so that its hold can be repaired.
proc hold_released {state} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [expr {$state ? "LOCKED" : [dict get $start_status [$inst getName]]}]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set touches_new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start_status [[$iterm getInst] getName]]
          && [[$iterm getMTerm] getName] ni {SE CLK}} {
        set touches_new 1
        break
      }
    }
    $net setDoNotTouch [expr {$state && !$touches_new}]
  }
}

# The repairs size released cells too, in place, where a larger cell would
# overlap its locked neighbours. Those take their masters back.
proc restore_released_masters {} {
  global block start_masters
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [[$inst getMaster] getName] ne [dict get $start_masters $name]} {
      puts "restored $name: [[$inst getMaster] getName] to [dict get $start_masters $name]"
      $inst swapMaster [[ord::get_db] findMaster [dict get $start_masters $name]]
      incr count
    }
  }
  return $count
}
