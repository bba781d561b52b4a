# ============================================================================
# common.tcl: corners, libraries and procedures for every stage
# ============================================================================

source $::env(FLOW_DIR)/pins.tcl

set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Slow corner for setup, fast corner for hold. Macros with a typical view
# only are read into both.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners ss ff
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner ff $lib
}
foreach lib [env_list MACRO_LIB_FILES] {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [concat $::env(ADDITIONAL_LEFS) [env_list MACRO_LEF_FILES]] {
    read_lef $lef
  }
}

proc read_stage {name} {
  read_db $::env(BUILD_DIR)/$name.odb
}

proc write_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

# The flow frees the scan enable that the functional SDC holds, so that its
# net is buffered and its paths are repaired like any other. Sign-off times
# its transitions in the shift mode, where it is launched 5 ns after a shift
# edge and captured at the next one, 10 ns later, which leaves 4.97 ns inside
# the level after uncertainty. Five compute cycles less the functional input
# delay of 470 to 500 ps give at most 4.24 ns, so a flow that meets this
# multicycle also meets sign-off's shift timing of the enable. Its hold check
# stays at the launch edge. With one cycle, timing-driven placement chased a
# 660 ps miss on the enable tree.
proc read_constraints {{mode flow}} {
  read_sdc $::env(SDC_FILE)
  if {$mode eq "flow"} {
    set enable [get_ports $::env(SCAN_ENABLE_PORT)]
    unset_case_analysis $enable
    set_multicycle_path -setup 5 -from $enable
    set_multicycle_path -hold  4 -from $enable
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

# Scan twin of a plain flop in the same flavour and drive, or empty.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_$flavour
  }
  if {[regexp {^DFFLQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    return SDFLx${drive}_$flavour
  }
  return {}
}

proc write_report {name text} {
  set file [open $::env(BUILD_DIR)/reports/$name w]
  puts -nonewline $file $text
  close $file
  puts $text
}

# Offset of the first strap pair so that the pairs sit centred in the core,
# with no long unfed end at either side.
proc strap_offset {extent width spacing pitch} {
  set pair [expr {2.0 * $width + $spacing}]
  set count [expr {int(floor(($extent - $pair) / $pitch)) + 1}]
  set offset [expr {($extent - ($count - 1) * $pitch - $pair) / 2.0}]
  return [expr {round($offset / 0.012) * 0.012}]
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
}

# Cell counts by kind and threshold voltage flavour, taps and fill aside.
# The scope "own" leaves hardened blocks out as well. The tap cells' area
# is kept apart for utilization.
proc cell_summary {{scope all}} {
  set counts [dict create cells 0 buffers 0 ties 0 registers 0 scan 0 gates 0 taps 0 area 0.0 \
                tap_area 0.0]
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$scope eq "own" && [$master isBlock]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts taps
      if {[regexp {^TAPCELL} $name]} {
        dict set counts tap_area [expr {[dict get $counts tap_area] +
                                        [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
      continue
    }
    dict incr counts cells
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[regexp {^TIE} $name]} { dict incr counts ties }
    if {[is_register $master]} { dict incr counts registers }
    if {[is_scan_flop $master]} { dict incr counts scan }
    if {[regexp {^ICG} $name]} { dict incr counts gates }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { dict incr flavours $flavour }
  }
  dict set counts flavours $flavours
  return $counts
}

proc format_cell_summary {counts} {
  set cells [dict get $counts cells]
  set text ""
  append text [format "%-28s %10d\n" "cells" $cells]
  append text [format "%-28s %10d\n" "  buffers" [dict get $counts buffers]]
  append text [format "%-28s %10d\n" "  ties" [dict get $counts ties]]
  append text [format "%-28s %10d\n" "  logic (buffers, ties aside)" \
                 [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}]]
  append text [format "%-28s %10d\n" "  registers" [dict get $counts registers]]
  append text [format "%-28s %10d\n" "  scan flops" [dict get $counts scan]]
  append text [format "%-28s %10d\n" "  clock gates" [dict get $counts gates]]
  append text [format "%-28s %10d\n" "taps" [dict get $counts taps]]
  append text [format "%-28s %10.1f um2\n" "cell area" [dict get $counts area]]
  dict for {flavour count} [dict get $counts flavours] {
    set share [expr {$cells ? 100.0 * $count / $cells : 0.0}]
    append text [format "%-28s %10d %6.1f %%\n" "  flavour $flavour" $count $share]
  }
  return $text
}

# ----------------------------------------------------------------------------
# Timing figures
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

# Given the clock period, the setup lines add the worst slack's share of
# it and the WNS.
proc format_slack_figures {figures {period {}}} {
  set text ""
  foreach {kind scene} {setup ss hold ff} {
    set worst [dict get $figures ${kind}_ws]
    if {$kind eq "setup" && $period ne ""} {
      append text [format "%-28s %10.1f ps  (%.1f %% of the period)\n" "$kind worst slack, $scene" $worst \
                     [expr {100.0 * $worst / $period}]]
      append text [format "%-28s %10.1f ps\n" "$kind WNS, $scene" [expr {min(0.0, $worst)}]]
    } else {
      append text [format "%-28s %10.1f ps\n" "$kind worst slack, $scene" $worst]
    }
    append text [format "%-28s %10.1f ps\n" "$kind TNS, $scene" [dict get $figures ${kind}_tns]]
    append text [format "%-28s %10d\n" "$kind failing endpoints" [dict get $figures ${kind}_failing]]
  }
  return $text
}

# ----------------------------------------------------------------------------
# Register load trees
# ----------------------------------------------------------------------------
# The loads of a register are the pins reached through its buffer and
# inverter tree, each as {iterm inverted} with the parity of the inversions
# on the way.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Fills the caller's leaves and repeaters lists
proc walk_tree {net inverted leaves_name repeaters_name} {
  upvar 1 $leaves_name leaves $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {[is_repeater $inst] && ![$inst isDoNotTouch] && $output ne "" && [$output getNet] ne "NULL"
        && ![llength [[$output getNet] getBTerms]]} {
      lappend repeaters $inst
      set flip [regexp {^INV} [[$inst getMaster] getName]]
      walk_tree [$output getNet] [expr {$inverted ^ $flip}] leaves repeaters
      continue
    }
    lappend leaves [list $iterm $inverted]
  }
}

proc tree_load_count {net} {
  set leaves {}
  set repeaters {}
  walk_tree $net 0 leaves repeaters
  return [llength $leaves]
}

proc leaf_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {leaves} {
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [leaf_point [lindex $leaf 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $leaves]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Worst slack through a pin in the SDC's unit (ps), or "inf" with no path
proc pin_slack {pin kind} {
  set value [get_property [get_pins $pin] slack_$kind]
  return [expr {$value eq "" || abs($value) > 1e6 ? "inf" : $value}]
}

proc format_slack {value} {
  return [expr {$value eq "inf" ? "-" : [format %.1f $value]}]
}

# ----------------------------------------------------------------------------
# Copy records
# ----------------------------------------------------------------------------
proc csv_name {name} {
  if {[regexp {[,"]} $name]} {
    return "\"[string map {\" \"\"} $name]\""
  }
  return $name
}

# One row for each copy of a register: {copy original original_loads_before
# original_loads_after copy_loads setup_before setup_after hold_before
# hold_after}, slack through the original's QN in ps. The stage's before
# list holds {original loads setup hold} as it found them, and its copies
# dictionary the copies of each original, the original first.
proc copy_records {before copies_of} {
  set block [ord::get_db_block]
  set rows {}
  foreach item $before {
    lassign $item name loads setup hold
    set original_loads [tree_load_count [[[$block findInst $name] findITerm QN] getNet]]
    set setup_after [pin_slack "$name/QN" max]
    set hold_after [pin_slack "$name/QN" min]
    foreach copy [lrange [dict get $copies_of $name] 1 end] {
      set copy_name [lindex $copy 0]
      set copy_loads [tree_load_count [[[$block findInst $copy_name] findITerm QN] getNet]]
      lappend rows [list $copy_name $name $loads $original_loads $copy_loads \
                      $setup $setup_after $hold $hold_after]
    }
  }
  return $rows
}

# A pin without a path leaves its slack field empty.
proc write_copy_records {name script rows} {
  set text "# $name: generated by $script, do not edit\n"
  append text "# Slack in ps through the original's QN, setup at the slow corner and hold\n"
  append text "# at the fast corner, before the copies were made and after their repair.\n"
  append text "copy,original,original_loads_before,original_loads_after,copy_loads,"
  append text "setup_before_ps,setup_after_ps,hold_before_ps,hold_after_ps\n"
  foreach row $rows {
    lassign $row copy original before after loads setup_before setup_after hold_before hold_after
    set fields [list [csv_name $copy] [csv_name $original] $before $after $loads]
    foreach slack [list $setup_before $setup_after $hold_before $hold_after] {
      lappend fields [expr {$slack eq "inf" ? "" : [format %.1f $slack]}]
    }
    append text "[join $fields ,]\n"
  }
  set file [open $::reports_dir/$name w]
  puts -nonewline $file $text
  close $file
  puts "[llength $rows] copies recorded in $name"
}

# ----------------------------------------------------------------------------
# Scan chain lists
# ----------------------------------------------------------------------------
# A chain list has a line "chain SCAN_IN SCAN_OUT LENGTH" for each chain,
# followed by its flops in shift order, one a line, indented by two spaces.
# It is read as a flat list of ports and flops, {ports flops ports flops ...}.
proc read_chain_list {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set chains {}
  set flops {}
  foreach line $lines {
    if {[regexp {^chain (\S+ \S+) \d+$} $line -> ports]} {
      if {[llength $chains]} {
        lappend chains $flops
      }
      lappend chains $ports
      set flops {}
    } elseif {[regexp {^  (\S+)$} $line -> flop] && [llength $chains]} {
      lappend flops $flop
    } else {
      error "[file tail $path]: cannot read '$line'"
    }
  }
  lappend chains $flops
  return $chains
}

# Each flop named in the copies dictionary gives way to its list of copies,
# the original first.
proc expand_chains {chains copies} {
  set expanded {}
  foreach {ports flops} $chains {
    set members {}
    foreach flop $flops {
      if {[dict exists $copies $flop]} {
        lappend members {*}[dict get $copies $flop]
      } else {
        lappend members $flop
      }
    }
    lappend expanded $ports $members
  }
  return $expanded
}

# The list must hold as many flops as the block has scan flops, and no
# chain may be longer than SCAN_MAX_LENGTH.
proc write_chain_list {path chains} {
  set listing ""
  set listed 0
  foreach {ports flops} $chains {
    if {[llength $flops] > $::env(SCAN_MAX_LENGTH)} {
      error "chain [lindex $ports 0] is [llength $flops] flops long, over $::env(SCAN_MAX_LENGTH)"
    }
    append listing "chain $ports [llength $flops]\n"
    foreach flop $flops {
      append listing "  $flop\n"
    }
    incr listed [llength $flops]
  }
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      incr scan_flops
    }
  }
  if {$listed != $scan_flops} {
    error "the chain list holds $listed flops, the block $scan_flops"
  }
  set file [open $path w]
  puts -nonewline $file $listing
  close $file
}

# A load that carries the chain on: an SI pin, or a scan output buffer,
# reached without inversion.
proc is_chain_leaf {leaf} {
  lassign $leaf iterm inverted
  if {$inverted} {
    return 0
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set output [output_iterm [$iterm getInst]]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach bterm [[$output getNet] getBTerms] {
    if {[string first "$::env(SCAN_OUT_PORT)\[" [$bterm getName]] == 0} {
      return 1
    }
  }
  return 0
}
