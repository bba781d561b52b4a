# ============================================================================
# floorplan.tcl: outline, rows, ports and taps
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set db [ord::get_db]
set synthesized [cell_summary]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, which replace them
# before placement, so the starting utilization holds for the scan netlist.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set margin      $::env(CORE_MARGIN)
set row_pair    $::env(ROW_PAIR_HEIGHT)
set width_grid  $::env(WIDTH_GRID)
set core_target [expr {$cell_area / $utilization}]

# Die width w with (w - 2m) * (aspect * w - 2m) equal to the core area.
set b [expr {2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width  [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_height [expr {round($aspect * $die_width / $row_pair) * $row_pair}]
set core_height [expr {$die_height - 2.0 * $margin}]
set core_width [expr {ceil($core_target / $core_height / $width_grid) * $width_grid}]
set die_width [expr {$core_width + 2.0 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)
set_layers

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
# Each edge takes its ports in the order of its list. Scan ports sit at the
# ends of the strip that their chain will cover, so they are merged in by
# position. Layers alternate, and a pin within 0.2 um of an M5 strap pair
# moves to the second layer, so that its track is free into the core.
proc under_strap {x} {
  set core [[ord::get_db_block] getCoreArea]
  set offset [strap_offset [microns [$core dx]] $::env(PDN_M5_WIDTH) $::env(PDN_M5_SPACING) \
                $::env(PDN_M5_PITCH)]
  set guard 0.2
  set start [expr {[microns [$core xMin]] + $offset - $guard}]
  set span [expr {2.0 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) + 2.0 * $guard}]
  return [expr {fmod($x - $start, $::env(PDN_M5_PITCH)) < $span}]
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set clearance $::env(PIN_END_CLEARANCE)
set depth $::env(PIN_DEPTH)
set placed {}

foreach edge {south north west east} {
  set entries [env_list PINS_[string toupper $edge]]
  set functional [expand_entries $entries $signal_ports]
  set scan {}
  if {$::env(SCAN_PIN_EDGE) eq $edge} {
    foreach in [scan_ports in] out [scan_ports out] {
      lappend scan $in $out
    }
  }
  if {![llength $functional] && ![llength $scan]} {
    continue
  }

  # Desired positions as fractions of the edge, merged in order.
  set wanted {}
  set count [llength $functional]
  for {set index 0} {$index < $count} {incr index} {
    lappend wanted [list [expr {($index + 0.5) / $count}] [lindex $functional $index]]
  }
  set chains $::env(SCAN_CHAINS)
  set chain 0
  foreach {in out} $scan {
    lappend wanted [list [expr {($chain + 0.2) / $chains}] $in]
    lappend wanted [list [expr {($chain + 0.8) / $chains}] $out]
    incr chain
  }
  set order {}
  foreach item [lsort -real -index 0 $wanted] {
    lappend order [lindex $item 1]
  }

  lassign $die_box x0 y0 x1 y1
  if {$edge in {south north}} {
    set layers [env_list PIN_LAYERS_V]
    set start [expr {$x0 + $clearance}]
    set length [expr {$x1 - $x0 - 2.0 * $clearance}]
  } else {
    set layers [env_list PIN_LAYERS_H]
    set start [expr {$y0 + $clearance}]
    set length [expr {$y1 - $y0 - 2.0 * $clearance}]
  }
  set slot [expr {$length / [llength $order]}]

  set index 0
  foreach name $order {
    set along [expr {$start + ($index + 0.5) * $slot}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge in {south north} && $layer eq [lindex $layers 0] && [under_strap $along]} {
      set layer [lindex $layers 1]
    }
    set width [[[$db getTech] findLayer $layer] getWidth]
    switch $edge {
      south { set location [list $along [expr {$y0 + $depth / 2}]] }
      north { set location [list $along [expr {$y1 - $depth / 2}]] }
      west  { set location [list [expr {$x0 + $depth / 2}] $along] }
      east  { set location [list [expr {$x1 - $depth / 2}] $along] }
    }
    if {$edge in {south north}} {
      set size [list [microns $width] $depth]
    } else {
      set size [list $depth [microns $width]]
    }
    if {$name in $placed} {
      error "port $name is listed twice"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    lappend placed $name
    incr index
  }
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
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^TAPCELL} [$master getName]]} {
    set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

set text "Synthesized netlist\n"
append text [format_cell_summary $synthesized]
append text "\nFloorplan\n"
append text [format "%-28s %10.1f um2\n" "cell area with scan flops" $cell_area]
append text [format "%-28s %10.1f um2\n" "tap area" $tap_area]
append text [format "%-28s %10.3f x %.3f um\n" "die" [microns [$die dx]] [microns [$die dy]]]
append text [format "%-28s %10.3f x %.3f um\n" "core" [microns [$core dx]] [microns [$core dy]]]
append text [format "%-28s %10.3f\n" "aspect (height / width)" [expr {double([$die dy]) / [$die dx]}]]
append text [format "%-28s %10.1f %%\n" "utilization, cells" [expr {100.0 * $cell_area / $core_area}]]
append text [format "%-28s %10.1f %%\n" "utilization, cells and taps" \
               [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
append text [format "%-28s %10d\n" "ports placed" [llength $placed]]
write_report 2_floorplan.rpt $text

write_stage 2_1_floorplan
