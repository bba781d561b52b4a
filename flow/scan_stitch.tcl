# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
if {[env_list LEVEL_TCL] ne ""} {
  source $::env(LEVEL_TCL)
}

read_stage 3_1_global_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A chain holds flops of one clock. The root is found by walking back from
# the clock pin through buffers, inverters and clock gates to a port. Flops
# inside hardened blocks are not touched: their chains run on the block's
# own scan ports, which connect straight to the level's.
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
# With SCAN_CLOCK_CHAINS, each clock has a fixed share of the chains, since
# the level's chain count is fixed by the package. A clock with more flops
# than its share can hold at the length limit still gets its share, with
# longer chains, and the shortfall is reported for the floorplan check.
# Without it, each clock gets the chains that its length limit needs, and
# the rest go to the clocks with the longest chains.
set limit $::env(SCAN_MAX_LENGTH)
set total $::env(SCAN_CHAINS)
set shares [dict create]
if {[env_list SCAN_CLOCK_CHAINS] ne ""} {
  foreach {root count} $::env(SCAN_CLOCK_CHAINS) {
    dict set shares $root $count
  }
  set used [tcl::mathop::+ {*}[dict values $shares]]
  if {$used != $total} {
    error "SCAN_CLOCK_CHAINS shares $used chains, SCAN_CHAINS is $total"
  }
  foreach root [dict keys $groups] {
    if {![dict exists $shares $root]} {
      error "[llength [dict get $groups $root]] scan flops on $root, which has no chains"
    }
  }
} else {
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
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# A level can define scan_copies, the copies that a flop will get from the
# stages after placement. They sit behind the flop in its chain, so the
# chains of such a level are balanced by copies, not flops.
set weighted [expr {[info commands scan_copies] ne ""}]
set weights [dict create]
dict for {root flops} $groups {
  foreach flop $flops {
    dict set weights $flop [expr {$weighted ? [scan_copies $flop] : 1}]
  }
}

proc total_weight {flops} {
  set total 0
  foreach flop $flops {
    incr total [dict get $::weights $flop]
  }
  return $total
}

# Each clock's ports follow in share order from the level's first chain.
set port_index [expr {[env_list SCAN_FIRST_CHAIN] ne "" ? $::env(SCAN_FIRST_CHAIN) : 0}]
set first_port [dict create]
if {$weighted} {
  set count_text [format "%-10s %8s %8s %8s %8s %10s\n" clock flops copies chains needed "per chain"]
} else {
  set count_text [format "%-10s %8s %8s %8s %10s\n" clock flops chains needed "per chain"]
}
set shortfall {}
dict for {root count} $shares {
  dict set first_port $root $port_index
  incr port_index $count
  set flops [expr {[dict exists $groups $root] ? [llength [dict get $groups $root]] : 0}]
  set copies [expr {$flops ? [total_weight [dict get $groups $root]] : 0}]
  set needed [expr {int(ceil(double($copies) / $limit))}]
  set per_chain [expr {int(ceil(double($copies) / $count))}]
  if {$weighted} {
    append count_text [format "%-10s %8d %8d %8d %8d %10d\n" $root $flops $copies $count $needed $per_chain]
    set held "$copies flops with their copies"
  } else {
    append count_text [format "%-10s %8d %8d %8d %10d\n" $root $flops $count $needed $per_chain]
    set held "$flops flops"
  }
  if {$needed > $count} {
    lappend shortfall "$root has $held, which need $needed chains of at most $limit, not $count"
  }
}
foreach message $shortfall {
  puts "WARNING scan: $message"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are cut into strips of equal count, or of equal copies, along the
# scan edge. Each chain climbs the west half of its strip away from the edge
# and returns down the east half, so that both of its ends lie at the edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_position {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no scan port $name"
  }
  return [[$bterm getBBox] xMin]
}

set edge [expr {[env_list SCAN_PIN_EDGE] ne "" ? $::env(SCAN_PIN_EDGE) : "south"}]
if {$edge ni {south north}} {
  error "scan ports on the $edge edge are not supported"
}
set away [expr {$edge eq "south" ? "-increasing" : "-decreasing"}]
set back [expr {$edge eq "south" ? "-decreasing" : "-increasing"}]

# First and last index of each strip in a list sorted along the edge. A
# strip of copies ends at the flop that reaches its share of the total.
proc strip_bounds {placed count} {
  set size [llength $placed]
  set bounds {}
  if {!$::weighted} {
    for {set strip 0} {$strip < $count} {incr strip} {
      lappend bounds [list [expr {$strip * $size / $count}] [expr {($strip + 1) * $size / $count - 1}]]
    }
    return $bounds
  }
  set total [total_weight [lmap item $placed {lindex $item 0}]]
  set first 0
  set cut 1
  set sum 0
  for {set index 0} {$index < $size} {incr index} {
    incr sum [dict get $::weights [lindex $placed $index 0]]
    if {$sum * $count >= $cut * $total || $index == $size - 1} {
      lappend bounds [list $first $index]
      set first [expr {$index + 1}]
      incr cut
    }
  }
  return $bounds
}

set chains {}
dict for {root count} $shares {
  if {![dict exists $groups $root]} {
    continue
  }
  set placed {}
  foreach flop [dict get $groups $root] {
    lappend placed [list $flop {*}[centre $flop]]
  }
  set placed [lsort -integer -index 1 $placed]
  set bounds [strip_bounds $placed $count]
  if {[llength $bounds] != $count} {
    error "$root: [llength $bounds] strips for $count chains"
  }
  set strips {}
  foreach bound $bounds {
    lassign $bound first last
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 $away [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 $back [lrange $members $half end]]
    set order {}
    foreach item [concat $west $east] {
      lappend order [lindex $item 0]
    }
    lappend strips $order
  }

  # The clock's strips from west to east take its ports from west to east.
  set ports {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {[dict get $first_port $root] + $index}]
    set in  "$::env(SCAN_IN_PORT)\[$chain\]"
    set out "$::env(SCAN_OUT_PORT)\[$chain\]"
    lappend ports [list [port_position $in] $chain $in $out]
  }
  foreach order $strips port [lsort -integer -index 0 $ports] {
    lassign $port position chain in out
    lappend chains [list $chain $root $in $out $order]
  }
}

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

# The RTL leaves the scan inputs unread. A buffer that the port buffering
# step hung on one is kept and becomes the chain's input buffer.
proc input_net {bterm} {
  set net [port_net $bterm]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_buffered"]
      }
      return [$output getNet]
    }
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
proc drive_port {bterm net index last} {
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

  # Placed beside the chain's last flop, since a top's scan ports may lie
  # in channels that take no cells. Legalization follows.
  lassign [centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set listing ""
if {$weighted} {
  set text [format "%-6s %-8s %-13s %-14s %8s %8s %12s\n" chain clock "scan in" "scan out" flops \
              copies "length um"]
} else {
  set text [format "%-6s %-8s %-13s %-14s %8s %12s\n" chain clock "scan in" "scan out" flops "length um"]
}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index root in out order
  set net [input_net [$block findBTerm $in]]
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
  drive_port [$block findBTerm $out] $net $index $previous

  if {$weighted} {
    append text [format "%-6d %-8s %-13s %-14s %8d %8d %12.1f\n" \
                   $index $root $in $out [llength $order] [total_weight $order] [microns $length]]
  } else {
    append text [format "%-6d %-8s %-13s %-14s %8d %12.1f\n" \
                   $index $root $in $out [llength $order] [microns $length]]
  }
  append listing "chain $in $out [llength $order]\n"
  foreach flop $order {
    append listing "  [$flop getName]\n"
  }
}

set report "Scan flops by clock\n$count_text\n"
foreach message $shortfall {
  append report "SHORT $message\n"
}
append report "\nChains\n$text"
write_report 3_2_scan_chains.rpt $report
set file [open $build_dir/scan_chains.txt w]
puts -nonewline $file $listing
close $file

write_stage 3_2_scan_stitch
