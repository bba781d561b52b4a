# ============================================================================
# top_report.tcl: placed top timing by unit, size, grid drop, congestion
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_stage 3_place
read_constraints signoff
set_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set ps [expr {1e12}]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# The tiles are timed by their ideal-clock placement views, so paths inside
# a tile are left out and the clocks are ideal on both levels.
set slack [slack_figures 3_place]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A register belongs to the unit that its name starts with (u_front's units
# one level down), a tile pin to its tile, and a port to "ports".
proc unit_of {pin} {
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    return ports
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^(u_front\.u_[a-z]+(?:_[a-z]+)?)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_\w+?)(?:\.|$)} $name -> unit]} {
    return $unit
  }
  return top
}

proc unit_table {path_delay scene} {
  set worst [dict create]
  set ends [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 100000 \
              -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set unit [unit_of [$end pin]]
    set slack [expr {[$end slack] * $::ps}]
    if {![dict exists $worst $unit]} {
      dict set worst $unit [list $slack [unit_of [[[$end path] start_path] pin]] 0 0]
    }
    lassign [dict get $worst $unit] first from count failing
    incr count
    if {$slack < 0} {
      incr failing
    }
    dict set worst $unit [list $first $from $count $failing]
  }
  set text [format "%-22s %10s %10s %9s  %-22s\n" endpoint "worst ps" endpoints failing "worst from"]
  foreach unit [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $unit] slack from count failing
    append text [format "%-22s %10.1f %10d %9d  %-22s\n" $unit $slack $count $failing $from]
  }
  return $text
}

set setup_units [unit_table max ss]
set hold_units  [unit_table min ff]

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
# Utilization counts the top's own cells in the band rows that the SRAM
# halos leave free.
set counts [own_cell_summary]
set geometry [floorplan_geometry]
set band_area [expr {[dict get $geometry core_width] * $::env(BAND_HEIGHT)}]
set kept_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set y0 [expr {max([microns [$box yMin]], [dict get $geometry band_bottom])}]
  set y1 [expr {min([microns [$box yMax]], [dict get $geometry band_top])}]
  if {$y1 > $y0} {
    lappend kept_out [list [microns [$box xMin]] $y0 [microns [$box xMax]] $y1]
  }
}
set free_area [expr {$band_area - [union_area $kept_out]}]
set utilization [expr {100.0 * ([dict get $counts area] + [dict get $counts tap_area]) / $free_area}]

# ----------------------------------------------------------------------------
# Grid drop
# ----------------------------------------------------------------------------
# An estimate at the fast corner with every net toggling in half the
# cycles, as for the tile. Each tile and SRAM adds its own power, and bumps
# on M9 feed the grid. The kit leaves M8 and M9 without resistance, so they
# take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -global -activity 0.5 -duty 0.5

set block_power [dict create]
foreach {master milliwatts} $::env(BLOCK_POWER_MW) {
  dict set block_power $master $milliwatts
}
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_block $inst]} {
    if {![dict exists $block_power $master]} {
      error "no power given for $master"
    }
    set milliwatts [dict get $block_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}] -corner ff
    set macro_power [expr {$macro_power + $milliwatts}]
  }
}
set own_power [expr {1000 * [lindex [sta::design_power ff] 3]}]
set drop_text [format "%-24s %8.1f mW\n" "own cells, activity 0.5" $own_power]
append drop_text [format "%-24s %8.1f mW\n" "tiles and SRAMs" $macro_power]
append drop_text [format "%-24s %8s\n" "bump pitch" "$::env(IR_BUMP_PITCH) um"]

set_pdnsim_source_settings -bump_dx $::env(IR_BUMP_PITCH) -bump_dy $::env(IR_BUMP_PITCH) \
  -bump_size $::env(IR_BUMP_SIZE)
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -corner ff -voltage [expr {$net eq "VDD" ? 0.77 : 0.0}]
  if {[catch {analyze_power_grid -net $net -corner ff -source_type BUMPS \
                -voltage_file $reports_dir/3_place_$net.ir.csv} message]} {
    append drop_text [format "%-4s not estimated: %s\n" $net $message]
    continue
  }
  # Worst drop by kind of load: the tiles' pins, the SRAMs' pins and the
  # top's own cells, with the place of the worst one.
  set worst [dict create tiles {0.0 -} SRAMs {0.0 -} cells {0.0 -}]
  set file [open $reports_dir/3_place_$net.ir.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields 0]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? 0.77 - $volts : $volts}]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [is_tile $inst]} {
      set kind tiles
    } elseif {$inst ne "NULL" && [is_block $inst]} {
      set kind SRAMs
    } else {
      set kind cells
    }
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop "$name at [lindex $fields 3] [lindex $fields 4]"]
    }
  }
  close $file
  dict for {kind value} $worst {
    lassign $value drop where
    append drop_text [format "%-4s %-6s worst drop %6.2f mV  %5.2f %% of 0.77 V  %s\n" \
                        $net $kind [expr {1000 * $drop}] [expr {100 * $drop / 0.77}] $where]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set period [get_property [get_clocks clk] period]
set die  [$block getDieArea]
set text "Placed top, $::env(DESIGN_NAME), the top's own cells\n\n"
append text [format_cell_summary $counts]
append text [format "%-28s %10.3f x %.3f um\n" "die" [microns [$die dx]] [microns [$die dy]]]
append text [format "%-28s %10.1f um2\n" "band free of SRAM halos" $free_area]
append text [format "%-28s %10.1f %%\n" "band utilization with taps" $utilization]
append text "\nTiming, placement parasitics, SDC as written, tiles by their views\n"
append text [format "%-28s %10.1f %% of the clk period\n" "setup worst slack" \
               [expr {100.0 * [dict get $slack setup_ws] / $period}]]
append text [format_slack_figures $slack]
append text "\nWorst setup slack by endpoint unit, ss\n$setup_units"
append text "\nWorst hold slack by endpoint unit, ff\n$hold_units"
append text "\nGrid drop estimate, the top's grid\n$drop_text"
write_report 3_place_timing.rpt $text

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Drawn before global routing and without the supply nets, whose straps
# would hide the cells.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/3_place.png

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The stage's make rule copies the router's final congestion table out of
# the log. Without rip-up and reroute, pattern routes through the tiles
# count as overflow, so the router gets its extra iterations. With M7 as its top layer, the global router takes M7 over a tile
# for a shelf that no via reaches, since the tile obstructs M6, and routes
# the south ports through the tiles' M3 instead. M8 is therefore given to
# the router, and taken away again by an obstruction over the die, so that
# M7 crosses the tiles while signals still stay on M7 and below.
set die [$block getDieArea]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M8] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8

# The router's extra iterations have stopped on an overflowing edge counter
# (GRT-0229, usage 65535) on a congested floorplan. The table then comes
# from one pass without them.
if {[catch {global_route -allow_congestion -congestion_iterations 30 -verbose} message]} {
  puts "Global route with extra iterations stopped: $message"
  grt::clear_route_guides
  global_route -allow_congestion -congestion_iterations 0 -verbose
}

