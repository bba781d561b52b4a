# ============================================================================
# final_report.tcl: routed timing by mode, balance, fanout and flavours
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
if {[env_list LEVEL_TCL] ne ""} {
  source $::env(LEVEL_TCL)
}
set top [expr {$::env(LEVEL) eq "top"}]

read_stage $::env(FINAL_STAGE)
set block [ord::get_db_block]
set ps 1e12
set failures 0
set mode [expr {[env_list REPORT_MODE] ne "" ? $::env(REPORT_MODE) : "func"}]
set name [expr {[env_list REPORT_NAME] ne "" ? $::env(REPORT_NAME) : "6_report"}]
if {$mode ne "func"} {
  append name _$mode
}

# The extracted parasitics are read once for each corner, so that hold at
# the fast corner is the one that sign-off reads, and before the
# constraints and again after them, as in sign-off (see eco.tcl).
set ::clock_tree_built 1
set spef $reports_dir/$name.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# Each mode is read as written, in a session of its own.
if {$mode eq "func"} {
  read_constraints signoff
} else {
  read_sdc $::env(SDC_SHIFT_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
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
set slack [slack_figures $name]
set setup_ws [dict get $slack setup_ws]
set hold_ws  [dict get $slack hold_ws]

if {$top} {
  set text "Routed top, $::env(DESIGN_NAME), from $::env(FINAL_STAGE)\n\n"
  append text "Mode $mode, extracted parasitics, SDC as written, tiles by their views\n"
} else {
  set text "Routed tile, $::env(DESIGN_NAME), from $::env(FINAL_STAGE)\n\n"
  append text "Functional mode, extracted parasitics, SDC as written\n"
}
append text [format_slack_figures $slack]
if {$top && $mode eq "func"} {
  append text "\nClock arrival at port registers, ss\n[port_register_spread "final database"]"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
foreach scene {ss ff} {
  if {$top} {
    tee -quiet -variable latency [list report_clock_latency -scenes $scene \
                                    -include_internal_latency -digits 1]
    append text "\nClock latency, $scene, tiles with their own insertion delay\n$latency"
  } else {
    tee -quiet -variable latency [list report_clock_latency -scenes $scene -digits 1]
    append text "\nClock latency, $scene\n$latency"
  }
}

# ----------------------------------------------------------------------------
# Stage balance
# ----------------------------------------------------------------------------
# Only a level with a spread limit (the tile) is checked. Its pipeline
# registers carry their stage in their names. The pair stages are those that
# end at p01 to p11, and the operand registers (p00) are shown apart, since
# the store's read multiplexers fill their stage.
set balance [expr {[env_list STAGE_SPREAD_LIMIT] ne ""}]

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

if {$balance} {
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
    set stage_slack [dict get $worst $stage]
    append text [format "%-14s %10.1f ps\n" $stage $stage_slack]
    if {[regexp {^p(\d\d)$} $stage -> number] && $number >= 1} {
      lappend pair_slacks $stage_slack
    }
  }
  set tightest [tcl::mathfunc::min {*}$pair_slacks]
  set loosest  [tcl::mathfunc::max {*}$pair_slacks]
  set spread   [expr {$loosest - $tightest}]
}

if {$mode eq "func"} {
  # --------------------------------------------------------------------------
  # Register fanout
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Clones
  # --------------------------------------------------------------------------
  # Each cloned register with its copies, over the fanout limit (_clone) or
  # by tile column (_column), the most loads that one of them drives, and
  # the worst slack through any of their outputs.
  proc pin_slack {pin kind} {
    set value [get_property [get_pins $pin] slack_$kind]
    return [expr {$value eq "" || abs($value) > 1e6 ? 1e9 : $value}]
  }

  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_(clone|column)\d+$} [$inst getName] -> original]} {
      dict lappend groups $original [$inst getName]
    }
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

  # --------------------------------------------------------------------------
  # Size and flavours
  # --------------------------------------------------------------------------
  # Hardened blocks (the top's tiles and SRAMs) are not counted.
  set counts [cell_summary own]
  set slvt_share [expr {100.0 * [dict get $counts flavours SL] / [dict get $counts cells]}]
  append text "\n[format_cell_summary $counts]"
  if {!$top} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    append text [format "%-28s %10.1f %%\n" "utilization, cells" [expr {100.0 * [dict get $counts area] / $core_area}]]
  }
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set prefix [expr {$top ? "$mode " : ""}]
append text "\n"
append text [verdict [expr {$setup_ws >= 0}] "${prefix}setup" [format "worst %.1f ps at ss" $setup_ws]]
append text [verdict [expr {$hold_ws >= 0}] "${prefix}hold" [format "worst %.1f ps at ff" $hold_ws]]
if {$balance} {
  append text [verdict [expr {$spread <= $::env(STAGE_SPREAD_LIMIT)}] "stage balance" \
                 [format "pair stages from %.1f to %.1f ps, spread %.1f ps, limit %s ps" \
                    $tightest $loosest $spread $::env(STAGE_SPREAD_LIMIT)]]
}
if {$mode eq "func"} {
  append text [verdict [expr {![llength $over]}] "register fanout" \
                 [expr {[llength $over] ? "over $limit loads: [join [lrange $over 0 9] {, }]" \
                          : "at most $most loads, limit $limit"}]]
  append text [verdict [expr {$slvt_share <= $::env(SLVT_SHARE_LIMIT)}] "SLVT share" \
                 [format "%.1f %% of %s, limit %s %%" $slvt_share \
                    [expr {$top ? "the top's own cells" : "cells"}] $::env(SLVT_SHARE_LIMIT)]]
}
write_report $name.rpt $text

if {$failures} {
  error "$failures checks failed"
}
