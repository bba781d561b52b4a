# ============================================================================
# top_floorplan.tcl: tile rows, feeder band, SRAMs, ports and taps
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set db [ord::get_db]
set synthesized [own_cell_summary]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is exactly the two tile rows and the band between them. Tile
# sizes come from the abstract.
set geometry [floorplan_geometry]
set margin      [dict get $geometry margin]
set margin_x    [dict get $geometry margin_x]
set die_width   [dict get $geometry die_width]
set die_height  [dict get $geometry die_height]
set tile_width  [dict get $geometry tile_width]
set tile_height [dict get $geometry tile_height]
set band_bottom [dict get $geometry band_bottom]
set band_top    [dict get $geometry band_top]
set core_width  [dict get $geometry core_width]

foreach {name value grid} [list "tile width" $tile_width $::env(WIDTH_GRID) \
                             "tile height" $tile_height $::env(ROW_PAIR_HEIGHT) \
                             "channel" [dict get $geometry channel] $::env(WIDTH_GRID) \
                             "band height" $::env(BAND_HEIGHT) $::env(ROW_PAIR_HEIGHT) \
                             "core margin" $margin $::env(ROW_PAIR_HEIGHT)] {
  set steps [expr {$value / $grid}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "$name $value um is not a multiple of $grid um"
  }
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$die_width - $margin_x}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
set_layers

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The upper row faces the band with its south edge as built, and the lower
# row is mirrored about the x axis so that its ports face north.
proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set moved [expr {max(abs([microns [$box xMin]] - $x), abs([microns [$box yMin]] - $y))}]
  if {$moved > 1e-6 || [$inst getOrient] ne $orientation} {
    error "[$inst getName] placed at [microns [$box xMin]] [microns [$box yMin]]\
           [$inst getOrient], not at $x $y $orientation"
  }
  $inst setPlacementStatus FIRM
}

lassign $::env(TILE_ROWS) upper_row lower_row
set tile_text ""
foreach row [list $upper_row $lower_row] y [list $band_top $margin] orientation {R0 MX} {
  set column 0
  foreach name $row {
    set inst [find_instance $name]
    set x [column_x $geometry $column]
    place_block $inst $x $y $orientation
    append tile_text [format "%-10s %-4s %10.3f %10.3f\n" $name $orientation $x $y]
    incr column
  }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Each stands upright. A 256x32 takes the band's full height, and a 128x64
# takes its upper or lower half, so that two can share a place along the
# band. Positions snap to the grid that keeps their M4 pins on track.
set halo $::env(SRAM_HALO)
set sram_x_grid $::env(WIDTH_GRID)
set sram_y_grid 0.432
set srams {}
set sram_text ""
foreach entry $::env(SRAM_ORDER) {
  lassign $entry wrapper orientation half fraction
  set inst [sram_of $wrapper]
  set master [$inst getMaster]
  set width  [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set centre [expr {$margin_x + $fraction * $core_width}]
  set x [expr {round(($centre - $width / 2) / $sram_x_grid) * $sram_x_grid}]
  switch $half {
    both  { set y [expr {($band_bottom + $band_top - $height) / 2}] }
    upper { set y [expr {$band_top - $halo - $height}] }
    lower { set y [expr {$band_bottom + $halo}] }
    default { error "SRAM $wrapper: no band half $half" }
  }
  if {$half eq "lower"} {
    set y [expr {ceil($y / $sram_y_grid - 1e-9) * $sram_y_grid}]
  } else {
    set y [expr {floor($y / $sram_y_grid + 1e-9) * $sram_y_grid}]
  }
  place_block $inst $x $y $orientation
  lappend srams $inst
  append sram_text [format "%-36s %-16s %-3s %10.3f %10.3f\n" [$inst getName] [$master getName] \
                      $orientation $x $y]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Channels carry routing only. Their rows stay, for the rails and the taps
# that every row needs, under soft blockages: a hard one would leave those
# taps outside any legal row. Each SRAM keeps a halo free of cells, which
# still leaves room at its pins for the hold buffers that its inputs need.
proc blockage {x0 y0 x1 y1 {soft 0}} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
                  [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
                  [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  if {$soft} {
    $blockage setSoft
  }
}

set channel_text ""
foreach span [channel_spans $geometry] {
  lassign $span x0 x1
  blockage $x0 $margin $x1 $band_bottom 1
  blockage $x0 $band_top $x1 [expr {$die_height - $margin}] 1
  append channel_text [format "%10.3f %10.3f %8.3f\n" $x0 $x1 [expr {$x1 - $x0}]]
}

# A halo that ends less than one M6 strap pitch from the band's edge is
# carried to the edge, since the rows left beside it could not reach the
# grid.
set sram_keep_outs {}
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] - $halo}]
  set x1 [expr {[microns [$box xMax]] + $halo}]
  set y0 [expr {[microns [$box yMin]] - $halo}]
  set y1 [expr {[microns [$box yMax]] + $halo}]
  if {$y0 - $band_bottom < $::env(PDN_M6_PITCH)} {
    set y0 $band_bottom
  }
  if {$band_top - $y1 < $::env(PDN_M6_PITCH)} {
    set y1 $band_top
  }
  blockage $x0 $y0 $x1 $y1
  lappend sram_keep_outs [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows stop at the SRAM halos and at the tiles, with one row pair to spare
# above and below a tile, since a rail on its edge would overlap the tile's
# M2 obstruction and get no via. A piece of row narrower than the M5 strap
# pitch, or that no M5 strap pair crosses, is dropped, because its rails
# would have no way up to the grid.
set keep_outs $sram_keep_outs
set row_pair $::env(ROW_PAIR_HEIGHT)
foreach inst [$block getInsts] {
  if {[is_tile $inst]} {
    set box [$inst getBBox]
    lappend keep_outs [list [microns [$box xMin]] [expr {[microns [$box yMin]] - $row_pair}] \
                         [microns [$box xMax]] [expr {[microns [$box yMax]] + $row_pair}]]
  }
}

set m5_pairs [strap_pairs M5]
proc fed {x0 x1} {
  foreach pair $::m5_pairs {
    lassign $pair low high
    if {$low >= $x0 && $high <= $x1} {
      return 1
    }
  }
  return 0
}

set units [$block getDbUnitsPerMicron]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  set pieces [list [list [microns [$box xMin]] [microns [$box xMax]]]]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$ky0 >= $y1 || $ky1 <= $y0} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$kx0 > $px0} {
        lappend next [list $px0 [expr {min($px1, $kx0)}]]
      }
      if {$kx1 < $px1} {
        lappend next [list [expr {max($px0, $kx1)}] $px1]
      }
    }
    set pieces $next
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [microns [$box xMin]] [microns [$box xMax]]]} {
    continue
  }

  set site [$row getSite]
  set site_width [microns [$site getWidth]]
  lassign [$row getOrigin] origin_x origin_y
  set origin [microns $origin_x]
  set name [$row getName]
  set orient [$row getOrient]
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set first [expr {int(ceil(($px0 - $origin) / $site_width - 1e-6))}]
    set last  [expr {int(floor(($px1 - $origin) / $site_width + 1e-6))}]
    set sites [expr {$last - $first}]
    set x0 [expr {$origin + $first * $site_width}]
    set x1 [expr {$x0 + $sites * $site_width}]
    if {$x1 - $x0 < $::env(PDN_M5_PITCH) || ![fed $x0 $x1]} {
      incr dropped
      continue
    }
    odb::dbRow_create $block ${name}_$index $site [expr {round($x0 * $units)}] $origin_y \
      $orient HORIZONTAL $sites [$site getWidth]
    incr index
  }
  odb::dbRow_destroy $row
}
puts "Rows cut at the blocks, $dropped pieces without an M5 strap dropped"

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# A span of an edge takes its ports evenly, in list order, on the tracks of
# its layers. Where a strap of the top's grid would stand in front of a pin,
# the pin moves to another of the span's layers, or the place is skipped.
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

set strap_layers {M5 M6 M7}
set strap_zones [dict create]
foreach layer $strap_layers {
  set zones {}
  foreach pair [strap_pairs $layer] {
    lassign $pair low high
    lappend zones [list [expr {$low - $::env(PIN_GUARD)}] [expr {$high + $::env(PIN_GUARD)}]]
  }
  dict set strap_zones $layer $zones
}

proc track_free {layer along} {
  if {![dict exists $::strap_zones $layer]} {
    return 1
  }
  foreach zone [dict get $::strap_zones $layer] {
    lassign $zone low high
    if {$along > $low && $along < $high} {
      return 0
    }
  }
  return 1
}

# Track positions of a layer across its direction, inside a span.
proc tracks {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set positions {}
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set list [$grid getGridX]
  } else {
    set list [$grid getGridY]
  }
  foreach dbu $list {
    set along [microns $dbu]
    if {$along >= $low && $along <= $high} {
      lappend positions $along
    }
  }
  return $positions
}

set placed {}
set port_text ""
proc place_ports {edge low high layers names} {
  if {![llength $names]} {
    return
  }

  # Free tracks of each layer, then evenly spread slots over the union.
  set free {}
  foreach layer $layers {
    foreach along [tracks $layer $low $high] {
      if {[track_free $layer $along]} {
        lappend free [list $along $layer]
      }
    }
  }
  set free [lsort -real -index 0 $free]
  set count [llength $names]
  set slots [llength $free]
  if {$slots < 2 * $count} {
    error "$edge span $low to $high um: $slots free tracks for $count ports"
  }

  set die [[ord::get_db_block] getDieArea]
  set depth $::env(PIN_DEPTH)
  set used {}
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set wanted [lindex $layers [expr {$index % [llength $layers]}]]
    set slot [expr {int(($index + 0.5) * $slots / $count)}]

    # The nearest free track, on the wanted layer where one is close.
    set choice ""
    for {set step 0} {$step < $slots && $choice eq ""} {incr step} {
      foreach candidate [list [expr {$slot - $step}] [expr {$slot + $step}]] {
        if {$candidate < 0 || $candidate >= $slots || $candidate in $used} {
          continue
        }
        set layer [lindex $free $candidate 1]
        if {$layer eq $wanted || $step > 2} {
          set choice $candidate
          break
        }
      }
    }
    lappend used $choice
    lassign [lindex $free $choice] along layer

    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    switch $edge {
      south { set location [list $along [expr {[microns [$die yMin]] + $depth / 2}]] }
      north { set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]] }
      west  { set location [list [expr {[microns [$die xMin]] + $depth / 2}] $along] }
      east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along] }
    }
    set size [expr {$edge in {south north} ? [list $width $depth] : [list $depth $width]}]
    if {$name in $::placed} {
      error "port $name is listed twice"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    lappend ::placed $name
  }
  append ::port_text [format "%-6s %10.3f %10.3f %-8s %6d\n" $edge $low $high [join $layers ,] $count]
}

# West and east, within the band's height, north first.
set clearance 0.5
set band_low  [expr {$band_bottom + $clearance}]
set band_high [expr {$band_top - $clearance}]
foreach edge {west east} {
  set names [expand_entries [env_list PINS_[string toupper $edge]] $signal_ports]
  place_ports $edge $band_low $band_high $::env(PIN_LAYERS_H) [lreverse $names]
}

# South, by channel and by lower tile.
set channels [channel_spans $geometry]
if {[llength $::env(PINS_CHANNELS)] != [llength $channels]} {
  error "PINS_CHANNELS lists [llength $::env(PINS_CHANNELS)] channels, the floorplan has [llength $channels]"
}
lassign $::env(PIN_LAYERS_V) channel_layer tile_layer
foreach span $channels entries $::env(PINS_CHANNELS) {
  lassign $span x0 x1
  place_ports south [expr {$x0 + $clearance}] [expr {$x1 - $clearance}] $channel_layer \
    [expand_entries $entries $signal_ports]
}
set column 0
foreach entries $::env(PINS_TILES) {
  set x0 [column_x $geometry $column]
  place_ports south [expr {$x0 + $clearance}] [expr {$x0 + $tile_width - $clearance}] $tile_layer \
    [expand_entries $entries $signal_ports]
  incr column
}

set unplaced {}
foreach name $signal_ports {
  if {$name ni $placed} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "ports without a place in the pin lists: $unplaced"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them
# before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[is_block $inst] || [regexp {^TAPCELL} [[$inst getMaster] getName]]} {
    continue
  }
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set band_area [expr {$core_width * $::env(BAND_HEIGHT)}]
set free_area [expr {$band_area - [union_area $sram_keep_outs]}]

set die [$block getDieArea]
set core [$block getCoreArea]
set text "Synthesized netlist, the top's own cells\n"
append text [format_cell_summary $synthesized]
append text "\nFloorplan\n"
append text [format "%-30s %10.3f x %.3f um\n" "die" [microns [$die dx]] [microns [$die dy]]]
append text [format "%-30s %10.3f x %.3f um\n" "core" [microns [$core dx]] [microns [$core dy]]]
append text [format "%-30s %10.3f x %.3f um\n" "tile (abstract)" $tile_width $tile_height]
append text [format "%-30s %10.3f x %.3f um, from y %.3f\n" "band" $core_width \
               $::env(BAND_HEIGHT) $band_bottom]
append text [format "%-30s %10.1f um2\n" "band free of SRAMs and halos" $free_area]
append text [format "%-30s %10.1f um2\n" "own cells with scan flops" $cell_area]
append text [format "%-30s %10.1f %%\n" "band utilization" [expr {100.0 * $cell_area / $free_area}]]
append text [format "%-30s %10d\n" "ports placed" [llength $placed]]
append text "\nTiles: instance, orientation, x and y of the lower left corner\n$tile_text"
append text "\nSRAMs: instance, master, orientation, x and y\n$sram_text"
append text "\nChannels: west edge, east edge, width\n$channel_text"
append text "\nPort spans: edge, from, to, layers, ports\n$port_text"
write_report 2_floorplan.rpt $text

write_stage 2_1_floorplan
