# ============================================================================
# clone.tcl: high-fanout registers cloned from placed timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 3_place
read_constraints
set_layers
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set limit $::env(CLONE_FANOUT)
set most_copies $::env(CLONE_MAX_COPIES)

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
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
  if {[llength $leaves] > $limit} {
    lappend candidates [list $inst $leaves $repeaters]
  }
}
puts "[llength $candidates] registers drive more than $limit loads"

# ----------------------------------------------------------------------------
# Split by location
# ----------------------------------------------------------------------------
# Leaves are cut into groups of equal count along the wider side of their
# spread, and each half again, so that every group is compact.
proc split_leaves {leaves count} {
  if {$count <= 1} {
    return [list $leaves]
  }
  set xs {}
  set ys {}
  set points {}
  foreach leaf $leaves {
    lassign [leaf_point [lindex $leaf 0]] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $leaf $x $y]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 0]
  }
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_leaves [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_leaves [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Clone
# ----------------------------------------------------------------------------
# A clone takes the original's D, clock and scan enable, so it holds the
# same value in functional mode. In shift mode the copies join the
# original's chain behind it, each clone's SI on the QN of the copy before,
# and the chain's next flop or scan output buffer moves to the last copy.
# Every copy thus drives one scan load besides its group, and the groups
# are sized for that. Inverted leaves get an inverter of their own in each
# group.
set inverter [$db findMaster $::env(CLONE_INVERTER)]
set clones {}
set before {}
set copies_of [dict create]
set chain_of [dict create]
foreach candidate $candidates {
  lassign $candidate original leaves repeaters
  set name [$original getName]
  set loads [llength $leaves]
  lappend before [list $name $loads [pin_slack "$name/QN" max] [pin_slack "$name/QN" min]]

  set chain_leaves {}
  set free_leaves {}
  foreach leaf $leaves {
    if {[is_chain_leaf $leaf]} {
      lappend chain_leaves $leaf
    } else {
      lappend free_leaves $leaf
    }
  }
  set count [expr {min(int(ceil(double([llength $free_leaves]) / ($limit - 1))), $most_copies)}]

  # Take the tree apart
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach repeater $repeaters {
    set output [output_iterm $repeater]
    set net [$output getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  # The original keeps the group nearest to it.
  set groups [split_leaves $free_leaves $count]
  set box [$original getBBox]
  set home [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 0
  for {set index 1} {$index < [llength $groups]} {incr index} {
    if {[distance [centroid [lindex $groups $index]] $home] <
        [distance [centroid [lindex $groups $nearest]] $home]} {
      set nearest $index
    }
  }
  set groups [concat [list [lindex $groups $nearest]] [lreplace $groups $nearest $nearest]]

  set copies {}
  set chain_nets {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == 0} {
      set flop $original
      set net [[$original findITerm QN] getNet]
    } else {
      set flop [odb::dbInst_create $block [$original getMaster] "${name}_clone$index"]
      foreach pin {CLK D SE} {
        [$flop findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      [$flop findITerm SI] connect [lindex $chain_nets end]
      set net [odb::dbNet_create $block "${name}_clone${index}_qn"]
      [$flop findITerm QN] connect $net
      lassign [centroid $group] x y
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      lappend clones [$flop getName]
    }
    lappend chain_nets $net
    if {$index == [llength $groups] - 1} {
      set group [concat $group $chain_leaves]
    }

    set inverted {}
    foreach leaf $group {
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
      lassign [centroid $inverted] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    lappend copies [list [$flop getName] [llength $group]]
  }
  dict set copies_of $name $copies
  dict set chain_of $name [lmap copy $copies {lindex $copy 0}]
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
# The stitched list with each clone behind the copy before it, written
# beside this stage's database for the shift simulation.
set chains [read_chain_list $build_dir/scan_chains.txt]
write_chain_list $build_dir/scan_chains_cloned.txt [expand_chains $chains $chain_of]

# ----------------------------------------------------------------------------
# Repair and legalise
# ----------------------------------------------------------------------------
# The limit holds for every net in this session, so that no copy drives
# more than its share directly and the new trees are built by location.
set_max_fanout $limit [current_design]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc worst_pin_slack {pins kind} {
  set worst inf
  foreach pin $pins {
    set slack [pin_slack $pin $kind]
    if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc direct_loads {inst_name} {
  set net [[[ord::get_db_block] findInst $inst_name] findITerm QN]
  set net [$net getNet]
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

set text "Registers with more than $limit loads through their buffer and inverter trees\n"
append text "after placement, and their copies. Slack in ps at the slow corner (setup) and\n"
append text "the fast corner (hold), worst path through QN, placement parasitics.\n\n"
append text [format "%-50s %6s %6s %8s %8s %8s %8s\n" register leaves direct \
               "setup" "setup" "hold" "hold"]
append text [format "%-50s %6s %6s %8s %8s %8s %8s\n" "" "" "" before after before after]
foreach item $before {
  lassign $item name loads setup hold
  set pins {}
  foreach copy [dict get $copies_of $name] {
    lappend pins "[lindex $copy 0]/QN"
  }
  append text [format "%-50s %6d %6s %8s %8s %8s %8s\n" $name $loads "" \
                 [format_slack $setup] [format_slack [worst_pin_slack $pins max]] \
                 [format_slack $hold] [format_slack [worst_pin_slack $pins min]]]
  foreach copy [dict get $copies_of $name] {
    lassign $copy copy_name share
    append text [format "  %-48s %6d %6d %8s %8s %8s %8s\n" $copy_name $share [direct_loads $copy_name] \
                   "" [format_slack [pin_slack "$copy_name/QN" max]] \
                   "" [format_slack [pin_slack "$copy_name/QN" min]]]
  }
}
append text [format "\n%-52s %6d\n" "registers cloned" [llength $before]]
append text [format "%-52s %6d\n" "clones added" [llength $clones]]
append text "\n[format_cell_summary [cell_summary]]"
write_report clones.rpt $text

write_copy_records clones.csv [file tail [info script]] [copy_records $before $copies_of]

write_stage 4_1_clone
