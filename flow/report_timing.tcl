# ============================================================================
# report_timing.tcl: placed timing, size, grid drop and congestion
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 3_place
read_constraints signoff
set_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set ps [expr {1e12}]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set figures [slack_figures 3_place]

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Stage registers carry their stage in their names (p01_ and so on), so each
# stage is the set of registers whose inputs end its logic. Registers outside
# the pipeline go by module, and the tile's own port registers by "edge".
proc stage_of {name} {
  if {[regexp {(?:^|\.)(p\d\d)_} $name -> stage]} {
    return $stage
  }
  if {[regexp {^(u_\w+)\.} $name -> module]} {
    return $module
  }
  return edge
}

proc endpoint_stage {end} {
  set pin [$end pin]
  if {[$end is_output_delay]} {
    return outputs
  }
  return [stage_of [get_full_name [get_cells -of_objects $pin]]]
}

proc startpoint_stage {end} {
  set start [[[$end path] start_path] pin]
  if {[get_cells -quiet -of_objects $start] eq ""} {
    return inputs
  }
  return [stage_of [get_full_name [get_cells -of_objects $start]]]
}

set worst [dict create]
set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set stage [endpoint_stage $end]
  set slack [expr {[$end slack] * $ps}]
  if {![dict exists $worst $stage]} {
    dict set worst $stage [list $slack [startpoint_stage $end] 0 0]
  }
  lassign [dict get $worst $stage] first from count failing
  incr count
  if {$slack < 0} {
    incr failing
  }
  dict set worst $stage [list $first $from $count $failing]
}

set stage_text [format "%-14s %12s %10s %10s %-14s\n" endpoint "worst ps" endpoints failing "worst from"]
foreach stage [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $stage] slack from count failing
  append stage_text [format "%-14s %12.1f %10d %10d %-14s\n" $stage $slack $count $failing $from]
}

set pair_text [format "%-14s %-14s %8s %12s\n" "from" "to" paths "worst ps"]
set pairs [dict create]
foreach end [lrange $ends 0 199] {
  set key [list [startpoint_stage $end] [endpoint_stage $end]]
  set slack [expr {[$end slack] * $ps}]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $slack]
  }
  lassign [dict get $pairs $key] count first
  dict set pairs $key [list [incr count] $first]
}
dict for {key value} $pairs {
  append pair_text [format "%-14s %-14s %8d %12.1f\n" {*}$key {*}$value]
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
set counts [cell_summary]
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ([dict get $counts area] + [dict get $counts tap_area]) / $core_area}]

# ----------------------------------------------------------------------------
# Grid drop
# ----------------------------------------------------------------------------
# An estimate at the fast corner, fed over the M6 pins, with every net
# toggling in half the cycles. Propagated default activity is no use here,
# since it gives multiplier gates several toggles a cycle. Sign-off measures
# the drop at the typical corner with the workload's activity.
set_power_activity -global -activity 0.5 -duty 0.5
set power [expr {1000 * [lindex [sta::design_power ff] 3]}]
set drop_text [format "%-4s %6.1f mW at the fast corner, activity 0.5\n" power $power]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -corner ff -voltage [expr {$net eq "VDD" ? 0.77 : 0.0}]
  if {[catch {analyze_power_grid -net $net -corner ff -voltage_file $reports_dir/3_place_$net.ir.csv} message]} {
    append drop_text [format "%-4s not estimated: %s\n" $net $message]
    continue
  }
  set file [open $reports_dir/3_place_$net.ir.csv]
  gets $file
  set extreme 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? 0.77 - $volts : $volts}]
    set extreme [expr {max($extreme, $drop)}]
  }
  close $file
  append drop_text [format "%-4s worst drop %6.2f mV  %5.2f %% of 0.77 V\n" \
                      $net [expr {1000 * $extreme}] [expr {100 * $extreme / 0.77}]]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set period [get_property [lindex [all_clocks] 0] period]
set text "Placed tile, $::env(DESIGN_NAME)\n\n"
append text [format_cell_summary $counts]
append text [format "%-28s %10.3f x %.3f um\n" "die" [microns [$die dx]] [microns [$die dy]]]
append text [format "%-28s %10.3f x %.3f um\n" "core" [microns [$core dx]] [microns [$core dy]]]
append text [format "%-28s %10.1f %%\n" "utilization with taps" $utilization]
append text "\nTiming, placement parasitics, SDC as written\n"
append text [format_slack_figures $figures $period]
append text "\nWorst setup slack by endpoint stage, ss\n$stage_text"
append text "\nStart and end stages of the 200 worst setup endpoints, ss\n$pair_text"
append text "\nGrid drop estimate\n$drop_text"
write_report 3_place_timing.rpt $text

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The stage's make rule copies the router's final congestion table out of
# the log.
global_route -allow_congestion -congestion_iterations 30 -verbose

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
save_image -resolution 0.05 $reports_dir/3_place.png
