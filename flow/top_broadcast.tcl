# ============================================================================
# top_broadcast.tcl: a copy of each tile register per column
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_stage 4_1_clone
read_constraints
set_layers
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set geometry [floorplan_geometry]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Column of a tile pin, or -1 for any other load.
proc leaf_column {iterm} {
  set inst [$iterm getInst]
  if {![is_tile $inst]} {
    return -1
  }
  set x [microns [[$inst getBBox] xMin]]
  for {set column 0} {$column < [dict get $::geometry columns]} {incr column} {
    if {abs($x - [column_x $::geometry $column]) < 0.01} {
      return $column
    }
  }
  error "[$inst getName] stands in no column"
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# The broadcast and the mass reference reach every tile, so one register
# drives pins across the whole band. Each column gets a copy of its own,
# which stands in the band between the column's two tiles.
set candidates {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set leaves {}
  set repeaters {}
  walk_tree $net 0 leaves repeaters
  set groups [dict create]
  foreach leaf $leaves {
    dict lappend groups [leaf_column [lindex $leaf 0]] $leaf
  }
  if {[llength [lsearch -all -inline -not [dict keys $groups] -1]] > 1} {
    lappend candidates [list $inst $groups $repeaters]
  }
}
puts "[llength $candidates] registers drive tiles in more than one column"

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# A copy takes the original's D, clock and scan enable. In shift mode the
# copies join the original's chain behind it, each copy's SI on the QN of
# the flop before, and the chain's next flop or scan output buffer moves to
# the last copy. The original keeps its other loads outside the tiles and
# the column nearest to it. Inverted loads get an inverter of their own in
# each column.
set inverter [$db findMaster $::env(CLONE_INVERTER)]
set before {}
set copies_of [dict create]
foreach candidate $candidates {
  lassign $candidate original groups repeaters
  set name [$original getName]
  set loads 0
  dict for {column leaves} $groups {
    incr loads [llength $leaves]
  }
  lappend before [list $name $loads [pin_slack "$name/QN" max] [pin_slack "$name/QN" min]]

  dict for {column leaves} $groups {
    foreach leaf $leaves {
      [lindex $leaf 0] disconnect
    }
  }
  foreach repeater $repeaters {
    set net [[output_iterm $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  lassign [$original getLocation] home_x home_y
  set nearest ""
  dict for {column leaves} $groups {
    if {$column < 0} {
      continue
    }
    set distance [expr {abs([lindex [centroid $leaves] 0] - $home_x)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $column
      set nearest_distance $distance
    }
  }
  set chain_leaves {}
  if {[dict exists $groups -1]} {
    set others {}
    foreach leaf [dict get $groups -1] {
      if {[is_chain_leaf $leaf]} {
        lappend chain_leaves $leaf
      } else {
        lappend others $leaf
      }
    }
    dict set groups $nearest [concat [dict get $groups $nearest] $others]
    dict unset groups -1
  }

  # The original's column comes first, as it heads the chain's run of copies.
  set order [concat [list $nearest] [lsearch -all -inline -not -exact [dict keys $groups] $nearest]]
  set copies {}
  set chain_net ""
  foreach column $order {
    set leaves [dict get $groups $column]
    if {$column == $nearest} {
      set flop $original
      set net [[$original findITerm QN] getNet]
    } else {
      set flop [odb::dbInst_create $block [$original getMaster] "${name}_column$column"]
      foreach pin {CLK D SE} {
        [$flop findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      [$flop findITerm SI] connect $chain_net
      set net [odb::dbNet_create $block "${name}_column${column}_qn"]
      [$flop findITerm QN] connect $net
      $flop setLocation {*}[centroid $leaves]
      $flop setPlacementStatus PLACED
    }
    set chain_net $net
    if {$column == [lindex $order end]} {
      set leaves [concat $leaves $chain_leaves]
    }

    set inverted {}
    foreach leaf $leaves {
      if {[lindex $leaf 1]} {
        lappend inverted $leaf
      } else {
        [lindex $leaf 0] connect $net
      }
    }
    if {[llength $inverted]} {
      set cell [odb::dbInst_create $block $inverter "[$flop getName]_inverter"]
      [$cell findITerm A] connect $net
      set inverted_net [odb::dbNet_create $block "[$flop getName]_q"]
      [$cell findITerm Y] connect $inverted_net
      foreach leaf $inverted {
        [lindex $leaf 0] connect $inverted_net
      }
      $cell setLocation {*}[centroid $inverted]
      $cell setPlacementStatus PLACED
    }
    lappend copies [list [$flop getName] $column [llength $leaves]]
  }
  dict set copies_of $name $copies
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
# Each original is followed by its copies in the list of the cloning stage.
set chain_of [dict create]
dict for {name copies} $copies_of {
  dict set chain_of $name [lmap copy $copies {lindex $copy 0}]
}
set chains [read_chain_list $build_dir/scan_chains_cloned.txt]
write_chain_list $build_dir/scan_chains_cloned.txt [expand_chains $chains $chain_of]

# ----------------------------------------------------------------------------
# Repair and legalise
# ----------------------------------------------------------------------------
# The general cloning legalised without the channel keep-outs, so every
# cell outside the band's rows is brought back here as well.
set_max_fanout $::env(CLONE_FANOUT) [current_design]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
legalize_in_band
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set text "Registers that drive tiles in more than one column, and their copies by\n"
append text "column. Slack in ps through QN at the slow corner (setup) and the fast\n"
append text "corner (hold), placement parasitics.\n\n"
append text [format "%-46s %6s %6s %8s %8s %8s %8s\n" register column loads \
               setup setup hold hold]
append text [format "%-46s %6s %6s %8s %8s %8s %8s\n" "" "" "" before after before after]
foreach item $before {
  lassign $item name loads setup hold
  append text [format "%-46s %6s %6s %8s %8s %8s %8s\n" $name "" "" [format_slack $setup] "" \
                 [format_slack $hold] ""]
  foreach copy [dict get $copies_of $name] {
    lassign $copy copy_name column loads
    append text [format "  %-44s %6d %6d %8s %8s %8s %8s\n" $copy_name $column $loads \
                   "" [format_slack [pin_slack "$copy_name/QN" max]] \
                   "" [format_slack [pin_slack "$copy_name/QN" min]]]
  }
}
append text [format "\n%-48s %6d\n" "registers copied" [llength $before]]
append text "\n[format_cell_summary [own_cell_summary]]"
write_report 4_1_broadcast.rpt $text

write_copy_records 4_1_broadcast.csv [file tail [info script]] [copy_records $before $copies_of]

write_stage 4_1_clone
