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
# net is buffered and its paths are repaired like any other. It switches only
# around scan shift, so its paths get ten compute cycles, about one shift
# cycle. With one cycle, timing-driven placement chased a 660 ps miss on the
# enable tree. Sign-off reads each SDC as written.
proc read_constraints {{mode flow}} {
  read_sdc $::env(SDC_FILE)
  if {$mode eq "flow"} {
    set enable [get_ports $::env(SCAN_ENABLE_PORT)]
    unset_case_analysis $enable
    set_multicycle_path -setup 10 -from $enable
    set_multicycle_path -hold  9  -from $enable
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
proc cell_summary {} {
  set counts [dict create cells 0 buffers 0 ties 0 registers 0 scan 0 gates 0 taps 0 area 0.0]
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts taps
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
