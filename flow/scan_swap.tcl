# ============================================================================
# scan_swap.tcl: plain flops replaced by their scan twins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 2_2_pdn
set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "no scan enable port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin has two more pins, so the instance is rebuilt under its own name.
# SI is tied to the flop's own QN until the chains are stitched by location,
# which adds no net that would pull the placement.
set swapped [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    if {[is_register $master] && ![is_scan_flop $master]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no master $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
    $iterm disconnect
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst

  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped "[$master getName] -> $twin_name"
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set text ""
dict for {pair count} $swapped {
  append text [format "%-48s %6d\n" $pair $count]
}
append text [format "%-48s %6d\n" "registers without a scan twin" [llength $plain]]
foreach item $plain {
  append text "  $item\n"
}
append text "\n[format_cell_summary [cell_summary]]"
write_report 2_3_scan_swap.rpt $text

write_stage 2_3_scan_swap
