# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 3_1_global_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A chain holds flops of one clock. The root is found by walking back from
# the clock pin through buffers, inverters and clock gates to a port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "logic [$inst getName]"
    }
  }
  return "too deep"
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    dict lappend groups [clock_root $inst] $inst
  }
}
foreach root [dict keys $groups] {
  if {[$block findBTerm $root] eq "NULL"} {
    error "scan flops without a clock port: $root"
  }
}

# ----------------------------------------------------------------------------
# Chains per clock
# ----------------------------------------------------------------------------
# Each clock gets the chains its length limit needs, and the rest go to the
# clocks with the longest chains.
set limit  $::env(SCAN_MAX_LENGTH)
set total  $::env(SCAN_CHAINS)
set shares [dict create]
dict for {root flops} $groups {
  dict set shares $root [expr {int(ceil(double([llength $flops]) / $limit))}]
}
set used [tcl::mathop::+ {*}[dict values $shares]]
if {$used > $total} {
  error "$used chains of at most $limit flops are needed, $total are available"
}
for {} {$used < $total} {incr used} {
  set longest ""
  dict for {root count} $shares {
    set length [expr {double([llength [dict get $groups $root]]) / $count}]
    if {$longest eq "" || $length > $best} {
      set longest $root
      set best $length
    }
  }
  dict incr shares $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are cut into strips of equal count along the scan edge. Each chain
# climbs the west half of its strip away from the edge and returns down the
# east half, so that both of its ends lie at the edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set edge $::env(SCAN_PIN_EDGE)
if {$edge ni {south north}} {
  error "scan ports on the $edge edge are not supported"
}
set away [expr {$edge eq "south" ? "-increasing" : "-decreasing"}]
set back [expr {$edge eq "south" ? "-decreasing" : "-increasing"}]

set chains {}
dict for {root flops} $groups {
  set count [dict get $shares $root]
  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[centre $flop]]
  }
  set placed [lsort -integer -index 1 $placed]
  set size [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last  [expr {($strip + 1) * $size / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 $away [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 $back [lrange $members $half end]]
    set order {}
    set sum 0
    foreach item [concat $west $east] {
      lappend order [lindex $item 0]
      set sum [expr {$sum + [lindex $item 1]}]
    }
    lappend chains [list [expr {$sum / [llength $order]}] $root $order]
  }
}

# Chains from west to east take the scan ports from west to east.
proc port_position {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  return [[$bterm getBBox] xMin]
}

set ports {}
for {set index 0} {$index < $total} {incr index} {
  set in  "$::env(SCAN_IN_PORT)\[$index\]"
  set out "$::env(SCAN_OUT_PORT)\[$index\]"
  lappend ports [list [port_position $in] $in $out]
}
set ports [lsort -integer -index 0 $ports]
set chains [lsort -integer -index 0 $chains]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low, possibly through a buffer. That driver
# must trace back to a tie cell, and what serves only the port is removed.
proc constant_driver {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The scan output gets a buffer of its own, since the last flop's QN also
# drives functional logic and the port-buffering step passes such nets by.
proc drive_port {bterm net index} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  if {$old ne "NULL" && ![constant_driver $old]} {
    error "[$bterm getName] is driven by logic, not by a tie cell"
  }
  $bterm disconnect
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set driver [driver_of $old]
    if {[llength [$old getITerms]] > ($driver ne "" ? 1 : 0)} {
      break
    }
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }

  lassign $::env(MIN_BUF_CELL_AND_PORTS) cell input output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "scan_out_buffer_$index"]
  set name [$bterm getName]
  if {[$block findNet $name] ne "NULL"} {
    set name "${name}_buffered"
  }
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  [$buffer findITerm $input] connect $net
  [$buffer findITerm $output] connect $port_net

  set pin [[$bterm getBBox] xMin]
  set core [$block getCoreArea]
  $buffer setLocation $pin [$core yMin]
  $buffer setPlacementStatus PLACED
}

set listing ""
set text [format "%-6s %-6s %-12s %-13s %8s %12s\n" chain clock "scan in" "scan out" flops "length um"]
set index 0
foreach chain $chains port $ports {
  lassign $chain position root order
  lassign $port position in out
  set net [port_net [$block findBTerm $in]]
  set length 0
  set previous ""
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $flop] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $flop
  }
  drive_port [$block findBTerm $out] $net $index

  append text [format "%-6d %-6s %-12s %-13s %8d %12.1f\n" \
                 $index $root $in $out [llength $order] [microns $length]]
  incr index
  append listing "chain $in $out [llength $order]\n"
  foreach flop $order {
    append listing "  [$flop getName]\n"
  }
}

write_report 3_2_scan_chains.rpt $text
set file [open $build_dir/scan_chains.txt w]
puts -nonewline $file $listing
close $file

write_stage 3_2_scan_stitch
