# ============================================================================
# top_common.tcl: floorplan geometry, counts and scan copies of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
proc is_block {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_tile {inst} {
  return [expr {[[$inst getMaster] getName] eq "p0f_tile"}]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# The SRAM macro of a wrapper, found by its master below the wrapper.
proc sram_of {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_block $inst] && ![is_tile $inst] && [string first "$wrapper." [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "wrapper $wrapper holds [llength $found] SRAMs"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Into axi_clk registers the scan enable gets two of that clock's cycles,
# 3.29 ns inside the level after the input delay, within the 4.97 ns of
# sign-off's shift timing. Its hold check stays at the launch edge.
proc read_top_constraints {} {
  read_constraints
  set enable [get_ports $::env(SCAN_ENABLE_PORT)]
  set_multicycle_path -setup 2 -from $enable -to [get_clocks axi_clk]
  set_multicycle_path -hold -end 1 -from $enable -to [get_clocks axi_clk]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Columns of tiles from the west core edge at a fixed pitch, the lower row
# from the south core edge and the band between the rows. The west margin is
# rounded up to the width grid, so that every tile lies on the tracks of M3
# and M5, where its pins are.
proc tile_size {} {
  set master [[ord::get_db] findMaster p0f_tile]
  if {$master eq "NULL"} {
    error "no p0f_tile abstract"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc floorplan_geometry {} {
  lassign [tile_size] width height
  set margin   $::env(CORE_MARGIN)
  set grid     $::env(WIDTH_GRID)
  set margin_x [expr {ceil($margin / $grid - 1e-9) * $grid}]
  set channel  [expr {round(($::env(COLUMN_PITCH) - $width) * 1000) / 1000.0}]
  if {$channel <= 0} {
    error "tile of $width um does not fit a column pitch of $::env(COLUMN_PITCH) um"
  }
  set band     $::env(BAND_HEIGHT)
  set columns  [llength [lindex $::env(TILE_ROWS) 0]]
  set geometry [dict create \
    tile_width  $width \
    tile_height $height \
    columns     $columns \
    channel     $channel \
    margin      $margin \
    margin_x    $margin_x \
    core_width  [expr {$columns * $width + ($columns - 1) * $channel}] \
    core_height [expr {2 * $height + $band}] \
    band_bottom [expr {$margin + $height}] \
    band_top    [expr {$margin + $height + $band}]]
  dict set geometry die_width  [expr {[dict get $geometry core_width] + 2 * $margin_x}]
  dict set geometry die_height [expr {[dict get $geometry core_height] + 2 * $margin}]
  return $geometry
}

proc column_x {geometry column} {
  return [expr {[dict get $geometry margin_x] + \
                  $column * ([dict get $geometry tile_width] + [dict get $geometry channel])}]
}

# Channels between neighbouring columns, west to east, as {x0 x1}.
proc channel_spans {geometry} {
  set spans {}
  for {set column 0} {$column < [dict get $geometry columns] - 1} {incr column} {
    set x0 [expr {[column_x $geometry $column] + [dict get $geometry tile_width]}]
    lappend spans [list $x0 [column_x $geometry [expr {$column + 1}]]]
  }
  return $spans
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
# Strap pairs of one layer as {low high} across the layer's direction. The
# upright layers have a pair centred in every channel, so that each tile
# meets the same straps, and the flat layers have one centred in the band.
proc strap_pairs {layer} {
  set geometry [floorplan_geometry]
  set core [[ord::get_db_block] getCoreArea]
  set width   $::env(PDN_${layer}_WIDTH)
  set spacing $::env(PDN_${layer}_SPACING)
  set pitch   $::env(PDN_${layer}_PITCH)
  set pair [expr {2.0 * $width + $spacing}]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [lindex [channel_spans $geometry] 0] x0 x1
    set anchor [expr {($x0 + $x1) / 2}]
    set start  [microns [$core xMin]]
    set end    [microns [$core xMax]]
  } else {
    set anchor [expr {([dict get $geometry band_bottom] + [dict get $geometry band_top]) / 2}]
    set start  [microns [$core yMin]]
    set end    [microns [$core yMax]]
  }
  set first [expr {$anchor - $pair / 2 - floor(($anchor - $pair / 2 - $start) / $pitch) * $pitch}]
  set pairs {}
  for {set low $first} {$low + $pair <= $end + 1e-6} {set low [expr {$low + $pitch}]} {
    set low [expr {round($low / 0.004) * 0.004}]
    lappend pairs [list $low [expr {$low + $pair}]]
  }
  return $pairs
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells drawn toward the south ports, and buffers that repair puts along
# wires that cross a tile, can end over a tile or in a channel, further
# from any row than the legalizer searches (100 rows). They are moved
# straight north or south into the band, and the legalizer does the rest.
proc move_into_band {} {
  set geometry [floorplan_geometry]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set low  [expr {round(([dict get $geometry band_bottom] + $::env(ROW_PAIR_HEIGHT)) * $units)}]
  set high [expr {round(([dict get $geometry band_top] - $::env(ROW_PAIR_HEIGHT)) * $units)}]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [is_block $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      continue
    }
    lassign [$inst getLocation] x y
    set y [expr {min(max($y, $low), $high - [$box getDY])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "Moved $moved cells into the band"
  return $moved
}

# The channels' rows carry taps, which a hard blockage would leave outside
# any legal row, so the channel blockages are soft. The legalizer fills a
# soft blockage like any row, so they are made hard while it runs.
proc set_channel_blockages {kind} {
  set block [ord::get_db_block]
  set spans {}
  foreach span [channel_spans [floorplan_geometry]] {
    lassign $span x0 x1
    lappend spans [list [expr {round($x0 * [$block getDbUnitsPerMicron])}] \
                     [expr {round($x1 * [$block getDbUnitsPerMicron])}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box xMax]] ni $spans} {
      continue
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    set blockage [odb::dbBlockage_create $block {*}$corners]
    if {$kind eq "soft"} {
      $blockage setSoft
    }
  }
}

# Legalisation after a repair, with the channels closed to cells. A routed
# block passes -no_mirroring, because a mirrored cell costs its nets their
# wires.
proc legalize_in_band {{option ""}} {
  if {$option ni {"" -no_mirroring}} {
    error "legalize_in_band: unknown option $option"
  }
  move_into_band
  set_channel_blockages hard
  detailed_placement
  if {$option ne "-no_mirroring"} {
    optimize_mirroring
  }
  set_channel_blockages soft
  check_placement -verbose
  global_connect
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# With M7 as its top layer, the global router takes M7 over a tile for a
# shelf that no via reaches, since the tile obstructs M6, and routes the
# south ports through the tiles' M3 instead. M8 is therefore given to the
# router and taken away again by an obstruction over the die, which the
# caller removes before the database is written.
proc open_routing_shelf {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set obstruction [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M8] \
                     [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
  return $obstruction
}

# Repair at global route left two wire buffers beyond the legalizer's
# default search, so it looks twice as far.
proc legalize_far_into_band {} {
  move_into_band
  set_channel_blockages hard
  detailed_placement -max_displacement {1000 200}
  set_channel_blockages soft
}

# Each repair is legalised and the design routed again from scratch. An
# incremental route after the slew repair took a net of six pins 40 um
# apart from 28 guides to 108, and the worst setup slack from -38 ps to
# -1,137 ps. Returns the last route's log.
proc repair_global_route {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
  legalize_far_into_band
  check_placement -verbose
  global_connect

  grt::clear_route_guides
  tee -variable route_log [list \
    global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -verbose]

  # The new route moved the worst setup slack from the repair's +40 ps to
  # +1.5 ps, and the extracted layout read -14.9 ps. A second, smaller
  # repair on the new route is taken up incrementally: at the adjustment of
  # 0.10 the same database then read +40.9 ps of setup at global route.
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
  global_route -start_incremental
  legalize_far_into_band
  tee -variable route_log {global_route -end_incremental -verbose}
  check_placement -verbose
  global_connect
  return $route_log
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# The top's own cells, the tiles and SRAMs aside
proc own_cell_summary {} {
  return [cell_summary own]
}

# Area covered by a list of rectangles {x0 y0 x1 y1}, overlaps counted once.
proc union_area {rectangles} {
  set xs {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set reach -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $reach)}]
      if {$y1 > $y0} {
        set covered [expr {$covered + $y1 - $y0}]
        set reach $y1
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Functional loads and tile columns that a net's buffer and inverter tree
# reaches, as {loads columns}. The next flop's scan input is no load, and a
# column is known by the left edge of its tiles.
proc fanout_tree {net} {
  set loads 0
  set columns {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lassign [fanout_tree [$output getNet]] more reached
        incr loads $more
        lappend columns {*}$reached
      }
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SI"} {
      incr loads
    }
    if {[is_tile $inst]} {
      lappend columns [[$inst getBBox] xMin]
    }
  }
  return [list $loads [lsort -unique $columns]]
}

# Copies that a scan flop will have, which the stitch places behind it in
# its chain. Cloning after placement copies a register over the fanout
# limit, and the broadcast stage gives a register that drives tiles in
# several columns a copy in each column but one.
proc scan_copies {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  lassign [fanout_tree $net] loads columns
  set column_copies [expr {[llength $columns] > 1 ? [llength $columns] - 1 : 0}]
  set fanout $::env(CLONE_FANOUT)
  if {$loads <= $fanout} {
    return [expr {1 + $column_copies}]
  }
  return [expr {min(int(ceil(double($loads) / ($fanout - 1))), $::env(CLONE_MAX_COPIES)) + $column_copies}]
}

# ----------------------------------------------------------------------------
# Clock arrival at port registers
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival of all registers, so a
# register on a port path must be clocked near that mean. The functional SDC
# holds scan_en at 0, which leaves the scan inputs without paths, but the
# last flop of each chain drives its scan output in that mode too, and clk
# registers read by the AXI4-Lite ports count as well.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^scan_(en|in)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set cells {}
  foreach path [find_timing_paths -from $inputs -path_delay max -scenes ss \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -scenes ss \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set startpoint [get_property $path startpoint]
    if {![catch {get_cells -of_objects $startpoint} cell] && [llength $cell]} {
      lappend cells $cell
    }
  }
  set registers {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] && [get_full_name [get_property $pin clocks]] eq "clk"} {
      dict set registers [get_full_name $cell] $pin
    }
  }
  return $registers
}

proc clk_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# One line a stage: the port registers' clock arrival at the slow corner
# against the mean of every clk register, in ps.
proc port_register_spread {title} {
  set mean [clk_mean_arrival]
  set earliest 1e30
  set latest -1e30
  set registers [port_registers]
  dict for {name pin} $registers {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset < $earliest} {
      set earliest $offset
      set early_name $name
    }
    if {$offset > $latest} {
      set latest $offset
      set late_name $name
    }
  }
  return [format "%-28s %5d registers, mean %6.1f ps, from %6.1f (%s) to %+6.1f ps (%s)\n" \
            $title [dict size $registers] $mean $earliest $early_name $latest $late_name]
}

# A port register clocked further than PORT_SKEW_TARGET from the mean tries
# the nearby leaf nets whose registers are clocked closest to the mean, and
# stays on the one that gives it the arrival nearest the mean. Each try is
# timed, since a leaf's mean leaves out the wire to the moved register.
proc balance_port_registers {} {
  set block [ord::get_db_block]
  set radius [expr {$::env(PORT_SKEW_RADIUS) * [$block getDbUnitsPerMicron]}]
  set mean [clk_mean_arrival]

  # Leaf nets and the mean clock arrival of their registers
  set leaves {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_register [[$iterm getInst] getMaster]]} {
      dict lappend leaves [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
    }
  }
  set leaf_offset {}
  dict for {net arrivals} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set leaf_offset $net [expr {abs($leaf_mean - $mean)}]
  }

  set moved {}
  dict for {name pin} [port_registers] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) <= $::env(PORT_SKEW_TARGET)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set original [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    dict for {net offset} $leaf_offset {
      foreach driver [[$block findNet $net] getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [$driver getAvgXY] found driver_x driver_y
          if {abs($driver_x - $x) + abs($driver_y - $y) <= $radius} {
            lappend candidates [list $net $offset]
          }
        }
      }
    }

    # Each of the five best leaves is timed with the register on it.
    set best $original
    set best_offset [expr {abs($arrival - $mean)}]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 4] {
      set net [$block findNet [lindex $candidate 0]]
      if {$net eq $original} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
      if {$offset < $best_offset} {
        set best $net
        set best_offset $offset
      }
    }
    $iterm disconnect
    $iterm connect $best
    estimate_parasitics -placement
    if {$best ne $original} {
      lappend moved [format "%-48s %+6.1f ps  -> %-28s %+6.1f ps" $name [expr {$arrival - $mean}] \
                       [$best getName] [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
  }
  return $moved
}
