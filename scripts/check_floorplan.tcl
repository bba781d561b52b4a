# ============================================================================
# check_floorplan.tcl: floorplan and scan targets of a hardened level
# ============================================================================

source $::env(FLOW_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set targets {
  p0f_tile {
    utilization      62
    utilization_span 2
    aspect           1.2
    aspect_span      0.05
    row_pair         0.54
    port_edge        south
    top_signal_layer M6
    supply_layer     M6
    chains           8
    chain_length     512
  }
}

set design $::env(DESIGN_NAME)
if {![dict exists $targets $design]} {
  error "no floorplan targets for $design"
}
set target [dict get $targets $design]
proc target {name} {
  return [dict get $::target $name]
}

set failures 0
proc verdict {ok check detail} {
  if {$ok} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "setting $name is missing"
  }
  return [string trim $::env($name)]
}

# ----------------------------------------------------------------------------
# Floorplan database
# ----------------------------------------------------------------------------
proc open_database {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

set database [open_database $::env(FLOORPLAN_ODB)]
set block [[$database getChip] getBlock]
set tech  [$database getTech]
set units [$block getDbUnitsPerMicron]

set die  [$block getDieArea]
set core [$block getCoreArea]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * [$core dy])}]
verdict [expr {abs($utilization - [target utilization]) <= [target utilization_span]}] \
  "floorplan: utilization" [format "%.1f %% with scan flops and taps, target %s %%" \
                              $utilization [target utilization]]

set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($aspect - [target aspect]) <= [target aspect_span]}] \
  "floorplan: aspect" [format "height over width %.3f, target %s" $aspect [target aspect]]

set pair [expr {round([target row_pair] * $units)}]
verdict [expr {[$die dy] % $pair == 0 && ([$core yMin] - [$die yMin]) % $pair == 0}] \
  "floorplan: rows" [format "die %.3f um high, core from %.3f um, row pairs of %s um" \
                       [expr {double([$die dy]) / $units}] \
                       [expr {double([$core yMin] - [$die yMin]) / $units}] [target row_pair]]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
verdict [expr {abs([setting CORE_UTILIZATION] - [target utilization]) <= [target utilization_span]}] \
  "settings: utilization" "CORE_UTILIZATION [setting CORE_UTILIZATION]"
verdict [expr {abs([setting CORE_ASPECT] - [target aspect]) <= [target aspect_span]}] \
  "settings: aspect" "CORE_ASPECT [setting CORE_ASPECT]"

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set scan_ports [concat [scan_ports in] [scan_ports out]]
set edge [target port_edge]
set covered {}
foreach side {south north east west} {
  set names [expand_entries [env_list PINS_[string toupper $side]] $signal_ports]
  if {[setting SCAN_PIN_EDGE] eq $side} {
    lappend names {*}$scan_ports
  }
  foreach name $names {
    if {$side ne $edge} {
      verdict 0 "settings: pins" "$name is set on the $side edge, not $edge"
    }
    lappend covered $name
  }
}
set missing {}
foreach name $signal_ports {
  if {$name ni $covered} {
    lappend missing $name
  }
}
verdict [expr {![llength $missing]}] "settings: pin lists" \
  [expr {[llength $missing] ? "not listed: $missing" : "every port is listed"}]

proc level {layer} {
  set found [$::tech findLayer $layer]
  if {$found eq "NULL"} {
    error "no layer $layer"
  }
  return [$found getRoutingLevel]
}
set top [level [target top_signal_layer]]
set layers [concat [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER] \
              [env_list PIN_LAYERS_V] [env_list PIN_LAYERS_H]]
set above {}
foreach layer $layers {
  if {[level $layer] > $top} {
    lappend above $layer
  }
}
verdict [expr {![llength $above] && [level [setting MIN_ROUTING_LAYER]] >= 1}] "settings: layers" \
  "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], pins on [lsort -unique [lrange $layers 2 end]]"
verdict [expr {[setting PDN_PIN_LAYER] eq [target supply_layer]}] "settings: supply pins" \
  "PDN_PIN_LAYER [setting PDN_PIN_LAYER]"
verdict [expr {[setting SCAN_CHAINS] == [target chains] && [setting SCAN_MAX_LENGTH] <= [target chain_length]}] \
  "settings: scan" "[setting SCAN_CHAINS] chains of at most [setting SCAN_MAX_LENGTH] flops"

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
set database [open_database $::env(PLACED_ODB)]
set block [[$database getChip] getBlock]
set tech  [$database getTech]
set die   [$block getDieArea]

set off_edge {}
set high {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne [target supply_layer]} {
          lappend high "[$bterm getName] pin on $layer"
        }
        continue
      }
      if {[level $layer] > $top} {
        lappend high "[$bterm getName] pin on $layer"
      }
      switch $edge {
        south { set touches [expr {[$box yMin] == [$die yMin]}] }
        north { set touches [expr {[$box yMax] == [$die yMax]}] }
        west  { set touches [expr {[$box xMin] == [$die xMin]}] }
        east  { set touches [expr {[$box xMax] == [$die xMax]}] }
      }
      if {!$touches} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $off_edge]}] "layout: pin edge" \
  [expr {[llength $off_edge] ? "off the $edge edge: [lrange $off_edge 0 19]" : "every port on the $edge edge"}]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [level [[$wire getTechLayer] getName]] > $top} {
        lappend high "[$net getName] wire on [[$wire getTechLayer] getName]"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    lappend high "no $name pins"
  }
}
verdict [expr {![llength $high]}] "layout: layers" \
  [expr {[llength $high] ? [lrange $high 0 19] : "signals up to [target top_signal_layer], supply pins on [target supply_layer]"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from each scan input through buffers and inverters, flop
# by flop from QN to SI, to a scan output.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Scan inputs and scan output ports that a net reaches through buffers.
set scan_outputs [scan_ports out]
proc successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::scan_outputs} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc driver_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        return [[$inst findITerm CLK] getNet]
      }
      if {[is_buffer $inst]} {
        return [[$inst findITerm A] getNet]
      }
      return {}
    }
  }
  return {}
}

proc root_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set net [driver_net $net]
  }
  return none
}

set chained [dict create]
set chain_faults {}
set lengths {}
foreach in [scan_ports in] out [scan_ports out] {
  set bterm [$block findBTerm $in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "$in is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "$in: after $length flops the chain reaches [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $chained [$item getName]]} {
      lappend chain_faults "$in: [$item getName] is on a chain twice"
      break
    }
    dict set chained [$item getName] $in
    incr length
    set clock [root_port [[$item findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set enable [root_port [[$item findITerm SE] getNet]]
    if {$enable ne $::env(SCAN_ENABLE_PORT)} {
      lappend chain_faults "$in: SE of [$item getName] comes from $enable"
    }
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "" && $end ne $out} {
    lappend chain_faults "$in ends at $end, not $out"
  }
  if {$length > [target chain_length]} {
    lappend chain_faults "$in holds $length flops"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq "none"} {
    lappend chain_faults "$in is clocked by [expr {[llength $clocks] ? $clocks : {nothing}}]"
  }
  lappend lengths "$in:$length@[join $clocks ,]"
}
verdict [expr {![llength $chain_faults]}] "scan: chains" \
  [expr {[llength $chain_faults] ? [lrange $chain_faults 0 19] : $lengths}]

set plain {}
set unchained {}
set registers 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  incr registers
  if {![is_scan_flop $inst]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  } elseif {![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
verdict [expr {![llength $plain] && ![llength $unchained]}] "scan: coverage" \
  [expr {[llength $plain] || [llength $unchained] ?
         "[llength $plain] registers without scan [lrange $plain 0 9], [llength $unchained] scan flops off every chain [lrange $unchained 0 9]" :
         "all $registers registers are scan flops on a chain"}]

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "every floorplan and scan target is met"
