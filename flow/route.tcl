# ============================================================================
# route.tcl: detailed route and the router's checks
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 5_1_grt
set_layers

if {![grt::have_routes]} {
  error "the database holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Routing alone runs on its own thread count, pinned so that runs repeat.
set_thread_count $::env(ROUTE_THREADS)
tee -variable route_log [list \
  detailed_route \
    -output_drc $reports_dir/5_2_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
tee -variable antenna_log [list check_antennas -report_file $reports_dir/5_2_antennas.rpt]

set violations [regexp -all -inline -line {Number of violations = \d+} $route_log]
if {![llength $violations]} {
  error "the router printed no violation count"
}
regexp {\d+} [lindex $violations end] violation_count

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set text "Detailed route\n"
append text [format "%-28s %10d\n" "router violations" $violation_count]
append text [format "%-28s %10d\n" "nets without wires" $unrouted]
append text "\nAntennas\n$antenna_log\n"
write_report 5_2_route.rpt $text

write_stage 5_2_route
