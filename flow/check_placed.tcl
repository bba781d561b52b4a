# ============================================================================
# check_placed.tcl: constraints, supplies and macros of a placed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] .. scripts verdict.tcl]

read_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object query of the SDC must find something, and reading it must
# raise no warning. Each mode is read in a session of its own.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}

set mode $::env(CHECK_MODE)
set sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SDC_SHIFT_FILE)}]
tee -variable sdc_log [list read_sdc $sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

verdict [expr {![llength $empty_queries]}] "$mode: queries" \
  [expr {[llength $empty_queries] ? "match nothing: [join $empty_queries {; }]" : "every query matches"}]

set warnings [regexp -all -inline -line {^\[WARNING [^\]]+\].*$} $sdc_log]
verdict [expr {![llength $warnings]}] "$mode: reading" \
  [expr {[llength $warnings] ? [join $warnings {; }] : "no warning"}]

estimate_parasitics -placement
tee -variable setup_log {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks
}
# OpenSTA passes no clock edge through an ICG whose SE is held high, so in
# shift mode the registers behind the clock gates, and every pin whose logic
# they alone launch into (the next flop's scan input, or the merge's order
# registers after a gated level), show as unconstrained. Those are counted
# apart, since sign-off times them. Any other endpoint without a constraint
# fails.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc behind_clock_gate {inst} {
  if {[$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return 0
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      return 1
    }
    if {![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# An endpoint is left to sign-off when its own register is gated, or when
# every startpoint of its fan-in is the clock pin of a gated register.
proc gated_endpoint {pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst [escaped [file dirname $pin_name]]]
  if {$inst eq "NULL"} {
    return 0
  }
  if {[behind_clock_gate $inst]} {
    return 1
  }
  set starts [get_fanin -to [get_pins [escaped $pin_name]] -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      return 0
    }
    set start_inst [$block findInst [escaped [get_full_name $cell]]]
    if {$start_inst eq "NULL" || ![behind_clock_gate $start_inst]} {
      return 0
    }
  }
  return 1
}

set problems {}
set gated 0
set lines [split $setup_log \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^Warning: } $line]} {
    continue
  }
  if {![regexp {unconstrained endpoints?\M} $line]} {
    lappend problems $line
    continue
  }
  set others {}
  while {[regexp {^  (\S+)$} [lindex $lines [expr {$index + 1}]] -> pin]} {
    incr index
    if {$mode eq "shift" && [gated_endpoint $pin]} {
      incr gated
    } else {
      lappend others $pin
    }
  }
  if {[llength $others]} {
    lappend problems "[llength $others] unconstrained endpoints, first [lrange $others 0 9]"
  }
}
verdict [expr {![llength $problems]}] "$mode: check_setup" \
  [expr {[llength $problems] ? [join $problems {; }] : "no unconstrained endpoint, unclocked register or loop"}]
if {$gated} {
  puts "NOTE $mode: $gated endpoints behind clock gates held open are left to sign-off"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict [expr {![llength $loose]}] "supplies: pins" \
  [expr {[llength $loose] ? "[llength $loose] unconnected, first [lrange $loose 0 9]" : "every supply pin is on a supply net"}]

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $ok "supplies: $net grid" [expr {$ok ? "every instance reaches the pins" : $message}]
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
set ok [expr {![catch {check_placement -verbose} message]}]
verdict $ok "placement: cells" [expr {$ok ? "legal" : $message}]

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
}
# Boxes that only touch do not overlap.
proc boxes_overlap {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] < 0 &&
        [boxes_overlap [$first getBBox] [$second getBBox]]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict [expr {![llength $faults]}] "placement: macros" \
  [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] macros, all legal"}]

if {$failures} {
  error "$failures checks failed"
}
