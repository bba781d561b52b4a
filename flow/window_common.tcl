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
# Spreading
# ----------------------------------------------------------------------------
# Square bins of WINDOW_BIN um over the band, where the legaliser puts
# cells; a cell counts in the bin of its centre.
proc bin_of {x y} {
  set size [expr {round($::env(WINDOW_BIN) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {$x / $size}] [expr {$y / $size}]]
}

proc band_limits {} {
  set geometry [floorplan_geometry]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round(([dict get $geometry band_bottom] + $::env(ROW_PAIR_HEIGHT)) * $units)}] \
               [expr {round(([dict get $geometry band_top] - $::env(ROW_PAIR_HEIGHT)) * $units)}]]
}

# Signal pins of a master
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# The {area pins} of a bin in a dictionary of bin_areas, {0 0} if it has none
proc bin_totals {areas bin} {
  return [expr {[dict exists $areas $bin] ? [dict get $areas $bin] : {0 0}}]
}

# Cell area, in square database units, and signal pins by bin, of the given
# cells in the band, the tiles and SRAMs aside, as a dictionary of
# {area pins} by bin
proc bin_areas {insts} {
  lassign [band_limits] low high
  set areas [dict create]
  foreach inst $insts {
    if {[is_block $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $low || $y > $high} {
      continue
    }
    set bin [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] $y]
    lassign [bin_totals $areas $bin] area pins
    dict set areas $bin [list [expr {$area + [$box getDX] * [$box getDY]}] \
                              [expr {$pins + [signal_pins [$inst getMaster]]}]]
  }
  return $areas
}

# Each cell, in the order given, takes the nearest bin to its wanted centre
# (a dictionary of points by cell name) with room for it: the placeable
# area times WINDOW_BIN_DENSITY, and WINDOW_BIN_PINS signal pins a square
# micron of it, less what the released and the earlier cells take. Returns
# the lower-left corner of each cell, at its centre if its bin had room and
# else at the middle of the bin that took it.
proc spread_cells {insts wanted placeable released} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set size [expr {round($::env(WINDOW_BIN) * $units)}]
  set room [dict create]
  dict for {bin total} $placeable {
    lassign $total area
    lassign [bin_totals $released $bin] used pins
    dict set room $bin [list [expr {$::env(WINDOW_BIN_DENSITY) * $area - $used}] \
      [expr {$::env(WINDOW_BIN_PINS) * $area / double($units * $units) - $pins}]]
  }
  set result [dict create]
  set moved 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set pins [signal_pins $master]
    lassign [dict get $wanted [$inst getName]] x y
    lassign [bin_of $x $y] bx by
    set best ""
    for {set ring 0} {$ring <= $::env(WINDOW_BIN_REACH) && $best eq ""} {incr ring} {
      set best_distance ""
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
          if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $room [list $i $j]]} {
            continue
          }
          lassign [dict get $room [list $i $j]] free_area free_pins
          if {$free_area < $area || $free_pins < $pins} {
            continue
          }
          set distance [expr {hypot(($i + 0.5) * $size - $x, ($j + 0.5) * $size - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $i $j]
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      error "no bin within $::env(WINDOW_BIN_REACH) of [$inst getName] has room for it"
    }
    lassign [dict get $room $best] free_area free_pins
    dict set room $best [list [expr {$free_area - $area}] [expr {$free_pins - $pins}]]
    if {$best ne [list $bx $by]} {
      set x [expr {round(([lindex $best 0] + 0.5) * $size)}]
      set y [expr {round(([lindex $best 1] + 0.5) * $size)}]
      incr moved
    }
    dict set result [$inst getName] [list [expr {$x - [$master getWidth] / 2}] \
                                          [expr {$y - [$master getHeight] / 2}]]
  }
  puts "[llength $insts] new cells spread, $moved of them away from their centre's bin"
  return $result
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

# A global route of the whole top, with the shelf of the top's global route
# stage and the layer adjustments of LAYER_ADJUSTMENTS (none for the ECO,
# see eco/window/config.mk). On a routed database it routes nothing, since
# every net has its wires, but an incremental route opened after it routes
# the changed nets around the released wires. Returns the shelf's
# obstruction, which the caller removes before the database is written.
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

# The wires of the given nets destroyed and those nets routed on their
# guides, every other wire kept. A router that keeps wires can stop on a
# released pin without an access point (DRT-1231); that pin's net is then
# added to the file at the path given, and the process ends with status 3,
# for make to run the stage again in a fresh process (a second route in the
# same session continues from the router's own copy of the first). The nets
# listed in that file lose their wires too. The router stops after
# WINDOW_ROUTE_PASSES passes, so that a route that does not converge still
# ends and shows its violations. Returns the number of nets whose wires
# were destroyed and the router's last count of violations.
proc route_nets {names report access} {
  set block [ord::get_db_block]
  set_layers
  if {[file exists $access]} {
    set file [open $access]
    lappend names {*}[split [string trim [read $file]] "\n"]
    close $file
  }
  set destroyed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route"
    }
    destroy_wires $net destroyed
  }
  puts "[dict size $destroyed] nets without wires"
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set log_path "$report.log"
  set failed [catch {tee -file $log_path [list detailed_route -output_drc $report \
    -drc_report_iter_step 1 -droute_end_iter $::env(WINDOW_ROUTE_PASSES) -verbose 1]} message]
  set_thread_count $::env(THREADS)
  set file [open $log_path]
  set log [read $file]
  close $file
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "detailed route: $message"
    }
    set file [open $access a]
    foreach {-> pin} $pins {
      set split [string last "/" $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin, which the database does not have"
      }
      puts "no access point at $pin: net [[$iterm getNet] getName] to be routed again"
      puts $file [[$iterm getNet] getName]
    }
    close $file
    exit 3
  }
  set counts [regexp -all -inline -line {Number of violations = \d+} $log]
  if {![llength $counts]} {
    error "the router printed no violation count"
  }
  regexp {\d+} [lindex $counts end] violations
  return [list [dict size $destroyed] $violations]
}

proc destroy_wires {net destroyed_name} {
  upvar $destroyed_name destroyed
  if {[$net isSpecial]} {
    error "[$net getName] is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set destroyed [$net getName] 1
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
