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
# -1,137 ps. The clock sinks are mended on the new route, ahead of the
# second repair, which takes the hold misses of registers that now launch
# earlier. Returns the last route's log and the mend's report.
proc repair_global_route {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
  legalize_far_into_band
  check_placement -verbose
  global_connect

  grt::clear_route_guides
  tee -variable route_log [list \
    global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -verbose]

  estimate_parasitics -global_routing
  set clock_text [mend_clock_at_global_route]

  # The new route moved the worst setup slack from the repair's +40 ps to
  # +1.5 ps, and the extracted layout read -14.9 ps. A second, smaller
  # repair on the new route is taken up incrementally: at the adjustment of
  # 0.10 the same database then read +40.9 ps of setup at global route.
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
  global_route -start_incremental
  legalize_far_into_band
  tee -variable route_log {global_route -end_incremental -verbose}
  check_placement -verbose
  global_connect
  return [list $route_log $clock_text]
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
# Clock sinks
# ----------------------------------------------------------------------------
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net at the head of a clock net's buffer chain (a clock port or a clock
# gate's output) and the parity of the inverters on the way. Registers move
# only between leaves of one head, so that no register changes its gate.
proc clock_head {net} {
  set inverted 0
  while {[set driver [net_driver $net]] ne "" && [is_clock_buffer [$driver getInst]]} {
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] $inverted]
}

# A clock buffer for the given sinks at their centre, fed from the given
# net.
proc clock_buffer {iterms feed name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_PIN_BUFFER)] \
                "${name}_clkbuf"]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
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

# The mean is the one that the SDC's budgets count from: each register's
# latency midway between its early and late arrival, at the slow corner,
# and a register is judged by its own midpoint. On r14's routed top,
# sign-off read cal_write_data[9] at 456.5 ps against a mean of 405.1 ps,
# and this midpoint, with the flow's extraction, read the same +51.4 ps.
# The flow's earlier figure, the late arrival against the mean of late
# arrivals, had read +54.5 ps there.
proc clk_mean_arrival {} {
  return [mean_clock_arrival clk ss]
}

# Late and early clock arrival at a register's clock pin at the slow corner,
# less the mean, in ps, from the arrival procedure of the SDC's helper.
proc clock_pin_offsets {pin mean} {
  if {[info commands ::clock_arrival::edges] eq ""} {
    error "clock_pin_offsets: the SDC did not load its clock arrival helper"
  }
  set vertex [lindex [$pin vertices] 0]
  set offsets {}
  foreach side {max min} {
    set edges [::clock_arrival::edges $vertex rise $side]
    if {![dict exists $edges {clk ss rise}]} {
      error "clock_pin_offsets: no slow-corner clk arrival at [get_full_name $pin]"
    }
    lappend offsets [expr {[sta::time_sta_ui [dict get $edges {clk ss rise}]] - $mean}]
  }
  return $offsets
}

# A register's midpoint less the mean, unsigned
proc clock_deviation {offsets} {
  lassign $offsets late early
  return [expr {abs($late + $early) / 2.0}]
}

# One line a stage: the port registers' earliest and latest midpoint
# against the mean at the slow corner, and how many deviate by more than
# PORT_SKEW_TARGET.
proc port_register_spread {title} {
  set mean [clk_mean_arrival]
  set latest -1e30
  set earliest 1e30
  set over 0
  set registers [port_registers]
  dict for {name pin} $registers {
    lassign [clock_pin_offsets $pin $mean] late early
    set offset [expr {($late + $early) / 2.0}]
    if {$offset > $latest} {
      set latest $offset
      set late_name $name
    }
    if {$offset < $earliest} {
      set earliest $offset
      set early_name $name
    }
    if {abs($offset) > $::env(PORT_SKEW_TARGET)} {
      incr over
    }
  }
  return [format "%-24s %4d registers, mean %6.1f ps, from %+6.1f (%s) to %+6.1f ps (%s), %d over %s ps\n" \
            $title [dict size $registers] $mean $earliest $early_name $latest $late_name \
            $over $::env(PORT_SKEW_TARGET)]
}

# A port register that deviates by more than PORT_SKEW_TARGET moves to the
# leaf of its own clock head whose register nearest to it, within
# PORT_SKEW_RADIUS, deviates least, if that gains at least 3 ps. A leaf
# takes at most four such registers a pass. The caller estimates the
# parasitics again between passes. Returns one line per move.
proc mend_port_registers {} {
  set block [ord::get_db_block]
  set radius [expr {$::env(PORT_SKEW_RADIUS) * [$block getDbUnitsPerMicron]}]
  set mean [clk_mean_arrival]

  # Leaf nets of clk registers: their head and their registers' pins
  set sinks {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_register [[$iterm getInst] getMaster]]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend sinks [[$iterm getNet] getName] [list $pin $x $y]
    }
  }
  set heads {}
  dict for {name entries} $sinks {
    set driver [net_driver [$block findNet $name]]
    if {$driver ne "" && [is_clock_buffer [$driver getInst]]} {
      dict set heads $name [clock_head [$block findNet $name]]
    }
  }

  set deviation {}
  set taken {}
  set moves {}
  dict for {name pin} [port_registers] {
    set own [clock_deviation [clock_pin_offsets $pin $mean]]
    if {$own <= $::env(PORT_SKEW_TARGET)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set original [[$iterm getNet] getName]
    if {![dict exists $heads $original]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_deviation [expr {$own - 3.0}]
    dict for {net head} $heads {
      if {$net eq $original || $head ne [dict get $heads $original] ||
          ([dict exists $taken $net] && [dict get $taken $net] >= 4)} {
        continue
      }
      set nearest ""
      foreach entry [dict get $sinks $net] {
        lassign $entry sink sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance <= $radius && ($nearest eq "" || $distance < $nearest_distance)} {
          set nearest $sink
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        continue
      }
      set key [get_full_name $nearest]
      if {![dict exists $deviation $key]} {
        dict set deviation $key [clock_deviation [clock_pin_offsets $nearest $mean]]
      }
      if {[dict get $deviation $key] < $best_deviation} {
        set best $net
        set best_deviation [dict get $deviation $key]
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict incr taken $best
      lappend moves [format "%-48s %6.1f ps  -> %-32s %6.1f ps" $name $own $best $best_deviation]
    }
  }
  return $moves
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# The tree stage's M5 estimate does not show a leaf whose registers stand
# in two groups: at global route one leaf drove nine registers beside its
# buffer and seven 29 um away, at 97 ps of slew at the slow corner (86 ps
# at TT against 60 ps). The registers of a leaf whose slew at the slow
# corner is over CLOCK_PIN_SLEW_TARGET, and those within 8 um of them, get
# a buffer of their own at their centre, fed from the net ahead of the
# leaf buffer. Returns one line per buffer.
proc mend_clock_slew {stage} {
  set block [ord::get_db_block]
  set reach [expr {8 * [$block getDbUnitsPerMicron]}]
  set over {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_register [[$iterm getInst] getMaster]] &&
        [get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW_TARGET)} {
      dict lappend over [[$iterm getNet] getName] [list $iterm [get_property $pin slew_max]]
    }
  }
  set lines {}
  set count 0
  dict for {name entries} $over {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      error "mend_clock_slew: clock net $name has no buffer to split"
    }
    set group {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![is_register [[$iterm getInst] getMaster]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      foreach entry $entries {
        lassign [[lindex $entry 0] getAvgXY] found over_x over_y
        if {abs($over_x - $x) + abs($over_y - $y) <= $reach} {
          lappend group $iterm
          break
        }
      }
    }
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    incr count
    clock_buffer $group [[[$driver getInst] findITerm A] getNet] "${stage}_slew_$count"
    lappend lines [format "%-36s %6.1f ps, %3d registers of %3d to a buffer of their own" \
                     $name $worst [llength $group] [expr {[llength [$net getITerms]] - 1 + [llength $group]}]]
  }
  return $lines
}

# One pass of both mends, with the parasitics that the caller has estimated
# or read. New buffers are left for the caller to legalise. Returns one line
# per change.
proc mend_clock_sinks {stage} {
  return [concat [mend_clock_slew $stage] [mend_port_registers]]
}

# Up to two passes on global route parasitics, each routed incrementally.
# Returns the report text.
proc mend_clock_at_global_route {} {
  set text [port_register_spread "before"]
  for {set pass 1} {$pass <= 2} {incr pass} {
    global_route -start_incremental
    set lines [mend_clock_sinks grt_$pass]
    if {[llength $lines]} {
      legalize_far_into_band
      check_placement -verbose
      global_connect
    }
    global_route -end_incremental
    # The new buffers and nets, made after the last estimate, stay marked
    # stale through a global-route estimate, and the repair that follows
    # then refuses to start (EST-0104); a placement estimate clears them.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    if {![llength $lines]} {
      break
    }
    append text "pass $pass\n[join $lines \n]\n"
  }
  append text [port_register_spread "after"]
  return $text
}
