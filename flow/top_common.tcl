# ============================================================================
# top_common.tcl: floorplan geometry and counts of the top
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

# Legalisation after a repair, with the channels closed to cells
proc legalize_in_band {} {
  move_into_band
  set_channel_blockages hard
  detailed_placement
  optimize_mirroring
  set_channel_blockages soft
  check_placement -verbose
  global_connect
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# The top's own cells: the level's cells less the tiles and SRAMs, which
# count as cells of no kind or flavour.
proc own_cell_summary {} {
  set counts [cell_summary]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_block $inst]} {
      set master [$inst getMaster]
      dict incr counts cells -1
      dict set counts area [expr {[dict get $counts area] -
                                  [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $counts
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
# Timing
# ----------------------------------------------------------------------------
# Worst and total slack at the slow corner (setup) and the fast corner
# (hold) in ps, with the count of failing endpoints. The worst paths go to
# NAME_setup_paths.rpt and NAME_hold_paths.rpt.
proc slack_figures {name} {
  set ps 1e12
  set figures [dict create]
  foreach {kind scene delay} {setup ss max hold ff min} {
    dict set figures ${kind}_ws  [expr {[sta::worst_slack_scene $scene $delay] * $ps}]
    dict set figures ${kind}_tns [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * $ps}]
    dict set figures ${kind}_failing [llength [find_timing_paths -path_delay $delay -scenes $scene \
                                                 -slack_max 0 -group_path_count 100000 \
                                                 -endpoint_path_count 1]]
    report_checks -path_delay $delay -scenes $scene -group_path_count 20 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
      > $::reports_dir/${name}_${kind}_paths.rpt
  }
  return $figures
}

proc format_slack_figures {figures} {
  set text ""
  foreach {kind scene} {setup ss hold ff} {
    append text [format "%-28s %10.1f ps\n" "$kind worst slack, $scene" [dict get $figures ${kind}_ws]]
    append text [format "%-28s %10.1f ps\n" "$kind TNS, $scene" [dict get $figures ${kind}_tns]]
    append text [format "%-28s %10d\n" "$kind failing endpoints" [dict get $figures ${kind}_failing]]
  }
  return $text
}

