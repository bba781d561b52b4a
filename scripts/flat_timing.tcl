# ============================================================================
# flat_timing.tcl: top and tiles timed flat, one mode and corner
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
file mkdir $reports

suppress_msg 1212

source [file join [file dirname [info script]] verdict.tcl]

proc ps {seconds} {
  return [format %+.1f [expr {$seconds * 1e12}]]
}

proc finish {summary} {
  set word [expr {$::failures ? "FAIL" : "PASS"}]
  if {$::development} {
    set word "DEVELOPMENT $word"
    append summary ", without the top's parasitics"
  }
  puts "FLAT $word $::mode $::corner: $summary"
  exit [expr {$::failures ? 1 : 0}]
}

proc cannot_run {message} {
  incr ::failures
  puts "FAIL inputs: $message"
  finish "not timed"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_netlist  $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef    $::env(FLAT_TILE_SPEF)
set top_spef     [string trim $::env(FLAT_TOP_SPEF)]
set sdc          $::env(FLAT_SDC)

set needed [concat $::env(FLAT_LIBS) [list $top_netlist $tile_netlist $tile_spef $sdc]]
if {$top_spef ne ""} {
  lappend needed $top_spef
} elseif {!$development} {
  cannot_run "no parasitics file given for the top"
}
foreach file $needed {
  if {![file isfile $file]} {
    cannot_run "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design p0f_top
} message]} {
  cannot_run "reading the netlists: $message"
}

set tiles [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == p0f_tile"] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  cannot_run "[llength $tiles] instances of p0f_tile in $top_netlist, not 8"
}

proc region {name} {
  foreach tile $::tiles {
    if {[string match "$tile/*" $name]} {
      return $tile
    }
  }
  return top
}

set unlinked {}
foreach inst [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  if {[get_property $inst liberty_cell] eq "NULL" || [get_property $inst liberty_cell] eq ""} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
verdict [expr {![llength $unlinked]}] "links" \
  [expr {[llength $unlinked] ? "[llength $unlinked] cells without a Liberty view, first [lrange $unlinked 0 9]" : "every cell of both levels has a Liberty view"}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The tile's parasitics are read once for every copy, under the copy's
# path, and meet the top's nets at the tile pins. The top's are read first:
# read after the tiles', they time the same, but every net across the
# boundary is then reported as partly annotated.
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  cannot_run "reading $sdc: $message"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without a load (a clock tree's dummy load, or an input port that
# the design leaves unread) has no wire to annotate. Without the top's
# parasitics, only nets inside the tiles are judged, since every net across
# the boundary lacks its top part.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set list ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list unannotated
    continue
  }
  if {[regexp {^Found \d+ partially unannotated} $line]} {
    set list partial
    continue
  }
  if {$list eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$development && ($list eq "partial" || [region $name] eq "top")} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net unknown
  }
  if {$net in {"" NULL} ||
      ($net ne "unknown" && ![llength [get_pins -of_objects $net -filter "direction == input"]])} {
    continue
  }
  lappend $list $name
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set missing [concat $unannotated $partial]
verdict [expr {[llength $missing] <= $limit}] "parasitics" \
  [format "%d drivers without parasitics and %d partly without, limit %d in all%s" \
     [llength $unannotated] [llength $partial] $limit \
     [expr {[llength $missing] ? ", first [lrange $missing 0 9]" : ""}]]

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------
with_output_to_variable setup_text {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks
}
set unconstrained 0
set problems {}
foreach line [split $setup_text \n] {
  if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {^Warning: } $line]} {
    lappend problems $line
  }
}
set explained $::env(FLAT_UNCONSTRAINED_[string toupper $mode])
if {$unconstrained > $explained} {
  lappend problems "$unconstrained unconstrained endpoints, $explained explained by the mode"
}
verdict [expr {![llength $problems]}] "constrained" \
  [expr {[llength $problems] ? [join $problems {; }] : "$unconstrained unconstrained endpoints, $explained explained by the mode, no loop or unclocked register"}]
set fd [open $reports/check_setup.rpt w]
puts $fd $setup_text
close $fd

# ----------------------------------------------------------------------------
# Clock insertion delay by level
# ----------------------------------------------------------------------------
# Each register's clock pin gives its early and late arrival of the rising
# edge. Spread is the latest late arrival less the earliest early one.
set latency [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set level [expr {[region [get_full_name $pin]] eq "top" ? "top" : "tiles"}]
  foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
      lappend unclocked "[get_full_name $pin] (ideal [get_name $clock])"
      continue
    }
    set key [list $level [get_name $clock]]
    if {![dict exists $latency $key]} {
      dict set latency $key [list 0 1e30 -1e30 0.0]
    }
    lassign [dict get $latency $key] count lowest highest sum
    dict set latency $key [list [incr count] [expr {min($lowest, $early)}] [expr {max($highest, $late)}] \
                             [expr {$sum + ($early + $late) / 2.0}]]
  }
}

set text [format "%-8s %-10s %9s %10s %10s %10s %10s\n" level clock registers "min ps" "max ps" "spread ps" "mean ps"]
set clock_figures {}
foreach key [lsort [dict keys $latency]] {
  lassign $key level clock
  lassign [dict get $latency $key] count lowest highest sum
  append text [format "%-8s %-10s %9d %10.1f %10.1f %10.1f %10.1f\n" $level $clock $count \
                 $lowest $highest [expr {$highest - $lowest}] [expr {$sum / $count}]]
  lappend clock_figures [format "%s %s %.1f to %.1f ps" $level $clock $lowest $highest]
}
puts "\nClock insertion delay, $mode, $corner\n$text"
verdict [expr {![llength $unclocked] && [dict size $latency]}] "clocks" \
  [expr {[llength $unclocked] ? "[llength $unclocked] register clock pins without a propagated clock, first [lrange $unclocked 0 4]" : "every register has a propagated clock"}]

# ----------------------------------------------------------------------------
# Slack by level
# ----------------------------------------------------------------------------
# Each endpoint counts once, with its worst path, under the levels of its
# start and its end.
proc worst_by_region {path_delay} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    set to   [region [get_full_name [$end pin]]]
    set from [region [get_full_name [[[$end path] start_path] pin]]]
    if {$from eq "top" && $to eq "top"} {
      set key top
    } elseif {$from eq $to} {
      set key "within tiles"
    } elseif {$from eq "top"} {
      set key into
    } else {
      set key "out of"
    }
    set slack [$end slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  return $worst
}

set setup [worst_by_region max]
set hold  [worst_by_region min]
if {![dict size $setup] || ![dict size $hold]} {
  cannot_run "no timed path"
}

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------
set tile_cells [get_cells $tiles]
set inputs  {}
set outputs {}
foreach pin [get_pins -of_objects $tile_cells] {
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend inputs $pin
  } else {
    lappend outputs $pin
  }
}

proc boundary_paths {through path_delay} {
  set ends [find_timing_paths -through $through -path_delay $path_delay -group_path_count 5 \
              -endpoint_path_count 1 -sort_by_slack]
  return [lsort -real -index 0 [lmap end $ends {
    list [$end slack] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]
  }]]
}

set crossing_text ""
foreach {direction through} [list "into tiles" $inputs "out of tiles" $outputs] {
  foreach {check path_delay} {setup max hold min} {
    set paths [boundary_paths $through $path_delay]
    set key [expr {$direction eq "into tiles" ? "into" : "out of"}]
    if {[llength $paths] && (![dict exists [set $check] $key] || [lindex $paths 0 0] < [dict get [set $check] $key])} {
      dict set $check $key [lindex $paths 0 0]
    }
    append crossing_text "\n$check, $direction\n"
    foreach path [lrange $paths 0 4] {
      lassign $path slack from to
      append crossing_text [format "  %9s ps  %s -> %s\n" [ps $slack] $from $to]
    }
    set name [string map {" " _} "${check}_$direction"]
    report_checks -through $through -path_delay $path_delay -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $reports/$name.rpt
  }
}

set text [format "%-14s %10s %10s\n" paths "setup ps" "hold ps"]
foreach region {top "within tiles" into "out of"} {
  set values {}
  foreach check {setup hold} {
    lappend values [expr {[dict exists [set $check] $region] ? [ps [dict get [set $check] $region]] : "-"}]
  }
  append text [format "%-14s %10s %10s\n" $region {*}$values]
}
puts "\nWorst slack, $mode, $corner\n$text"
puts "Worst paths across the tile boundary$crossing_text"

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/hold.rpt

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set setup_worst [tcl::mathfunc::min {*}[dict values $setup]]
set hold_worst  [tcl::mathfunc::min {*}[dict values $hold]]
verdict [expr {$setup_worst >= 0}] "setup" "worst [ps $setup_worst] ps"
verdict [expr {$hold_worst >= 0}] "hold" "worst [ps $hold_worst] ps"

puts "CLOCKS $mode $corner: [join $clock_figures {, }]"
finish "setup [ps $setup_worst] ps, hold [ps $hold_worst] ps"
