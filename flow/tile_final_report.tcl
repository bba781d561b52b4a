# ============================================================================
# tile_final_report.tcl: routed timing, stage balance, fanout and flavours
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage $::env(FINAL_STAGE)
set ::clock_tree_built 1
read_constraints signoff
set block [ord::get_db_block]
set ps 1e12
set failures 0
set name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "6_report"}]

# The extracted parasitics are read once for each corner, so that hold at
# the fast corner is the one that sign-off reads.
set spef $reports_dir/$name.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

proc verdict {ok check detail} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $check: $detail"
  if {!$ok} {
    incr ::failures
  }
  return "$line\n"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_ws  [expr {[sta::worst_slack_scene ss max] * $ps}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd ss max] * $ps}]
set hold_ws   [expr {[sta::worst_slack_scene ff min] * $ps}]
set hold_tns  [expr {[sta::total_negative_slack_scene_cmd ff min] * $ps}]
set setup_failing [llength [find_timing_paths -path_delay max -scenes ss -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing  [llength [find_timing_paths -path_delay min -scenes ff -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1]]

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
  > $reports_dir/${name}_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
  > $reports_dir/${name}_hold_paths.rpt

set text "Routed tile, $::env(DESIGN_NAME), from $::env(FINAL_STAGE)\n\n"
append text "Functional mode, extracted parasitics, SDC as written\n"
append text [format "%-28s %10.1f ps\n" "setup worst slack, ss" $setup_ws]
append text [format "%-28s %10.1f ps\n" "setup TNS, ss" $setup_tns]
append text [format "%-28s %10d\n" "setup failing endpoints" $setup_failing]
append text [format "%-28s %10.1f ps\n" "hold worst slack, ff" $hold_ws]
append text [format "%-28s %10.1f ps\n" "hold TNS, ff" $hold_tns]
append text [format "%-28s %10d\n" "hold failing endpoints" $hold_failing]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
foreach scene {ss ff} {
  tee -quiet -variable latency [list report_clock_latency -scenes $scene -digits 1]
  append text "\nClock latency, $scene\n$latency"
}

# ----------------------------------------------------------------------------
# Stage balance
# ----------------------------------------------------------------------------
# Pipeline registers carry their stage in their names. The pair stages are
# those that end at p01 to p11, and the operand registers (p00) are shown
# apart, since the store's read multiplexers fill their stage.
proc endpoint_stage {end} {
  if {[$end is_output_delay]} {
    return outputs
  }
  set name [get_full_name [get_cells -of_objects [$end pin]]]
  if {[regexp {(?:^|\.)(p\d\d)_} $name -> stage]} {
    return $stage
  }
  if {[regexp {^(u_\w+)\.} $name -> module]} {
    return $module
  }
  return edge
}

set worst [dict create]
foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
               -endpoint_path_count 1 -sort_by_slack] {
  set stage [endpoint_stage $end]
  if {![dict exists $worst $stage]} {
    dict set worst $stage [expr {[$end slack] * $ps}]
  }
}

append text "\nWorst setup slack by endpoint stage, ss\n"
set pair_slacks {}
foreach stage [lsort -dictionary [dict keys $worst]] {
  set slack [dict get $worst $stage]
  append text [format "%-14s %10.1f ps\n" $stage $slack]
  if {[regexp {^p(\d\d)$} $stage -> number] && $number >= 1} {
    lappend pair_slacks $slack
  }
}
set tightest [tcl::mathfunc::min {*}$pair_slacks]
set loosest  [tcl::mathfunc::max {*}$pair_slacks]
set spread   [expr {$loosest - $tightest}]

# ----------------------------------------------------------------------------
# Register fanout
# ----------------------------------------------------------------------------
# A buffer that repair put on a register's output counts as one load, and
# what the buffer drives does not.
set limit $::env(CLONE_FANOUT)
set most 0
set over {}
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set most [expr {max($most, $loads)}]
    if {$loads > $limit} {
      lappend over "[$inst getName] ($loads)"
    }
  }
}

# ----------------------------------------------------------------------------
# Clones
# ----------------------------------------------------------------------------
# Each cloned register with its copies, the most loads that one of them
# drives, and the worst slack through any of their outputs.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_clone\d+$} [$inst getName] -> original]} {
    dict lappend groups $original [$inst getName]
  }
}

proc pin_slack {pin kind} {
  set value [get_property [get_pins $pin] slack_$kind]
  return [expr {$value eq "" || abs($value) > 1e6 ? 1e9 : $value}]
}

append text "\nCloned registers, routed, worst slack through the copies in ps\n"
append text [format "%-50s %6s %6s %8s %8s\n" register copies loads setup hold]
foreach original [lsort -dictionary [dict keys $groups]] {
  set copies [concat [list $original] [dict get $groups $original]]
  set loads 0
  set setup 1e9
  set hold 1e9
  foreach copy $copies {
    set net [[[$block findInst $copy] findITerm QN] getNet]
    set loads [expr {max($loads, [llength [$net getITerms]] - 1)}]
    set setup [expr {min($setup, [pin_slack $copy/QN max])}]
    set hold  [expr {min($hold, [pin_slack $copy/QN min])}]
  }
  append text [format "%-50s %6d %6d %8.1f %8.1f\n" $original [llength $copies] $loads $setup $hold]
}

# ----------------------------------------------------------------------------
# Size and flavours
# ----------------------------------------------------------------------------
set counts [cell_summary]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set slvt_share [expr {100.0 * [dict get $counts flavours SL] / [dict get $counts cells]}]

append text "\n[format_cell_summary $counts]"
append text [format "%-28s %10.1f %%\n" "utilization, cells" [expr {100.0 * [dict get $counts area] / $core_area}]]

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
append text "\n"
append text [verdict [expr {$setup_ws >= 0}] "setup" [format "worst %.1f ps at ss" $setup_ws]]
append text [verdict [expr {$hold_ws >= 0}] "hold" [format "worst %.1f ps at ff" $hold_ws]]
append text [verdict [expr {$spread <= $::env(STAGE_SPREAD_LIMIT)}] "stage balance" \
               [format "pair stages from %.1f to %.1f ps, spread %.1f ps, limit %s ps" \
                  $tightest $loosest $spread $::env(STAGE_SPREAD_LIMIT)]]
append text [verdict [expr {![llength $over]}] "register fanout" \
               [expr {[llength $over] ? "over $limit loads: [join [lrange $over 0 9] {, }]" \
                        : "at most $most loads, limit $limit"}]]
append text [verdict [expr {$slvt_share <= $::env(SLVT_SHARE_LIMIT)}] "SLVT share" \
               [format "%.1f %% of cells, limit %s %%" $slvt_share $::env(SLVT_SHARE_LIMIT)]]
write_report $name.rpt $text

if {$failures} {
  error "$failures checks failed"
}
