# ============================================================================
# cts.tcl: clock tree and timing repair in functional mode
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 4_1_clone
read_constraints
set_layers
set_max_fanout $::env(CLONE_FANOUT) [current_design]

# Clock wires are estimated as M5 (about 19 ohm/um) in place of the
# platform's 51 ohm/um of the lower layers, since the tree routes high.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The 32 slot gates of the event store are sinks of the root tree, and each
# gated net gets a tree of its own below them.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists. Reading them also restores the
# platform's clock wire estimate, which is set to M5 once more.
set ::clock_tree_built 1
read_constraints
set_max_fanout $::env(CLONE_FANOUT) [current_design]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

proc tree_lines {title} {
  set text ""
  foreach scene {ss ff} {
    tee -quiet -variable latency [list report_clock_latency -scenes $scene -digits 1]
    tee -quiet -variable skew [list report_clock_skew -scenes $scene -digits 1]
    append text "$title, $scene\n$latency\n$skew\n"
  }
  return $text
}

set text [tree_lines "Clock tree before repair"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one. The hold
# margin covers flat timing at the top, which read hold inside a block some
# picoseconds worse than the block alone.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set ps 1e12
append text "\nTiming after repair, placement parasitics, flow constraints\n"
append text [format "%-28s %10.1f ps\n" "setup worst slack, ss" [expr {[sta::worst_slack_scene ss max] * $ps}]]
append text [format "%-28s %10.1f ps\n" "hold worst slack, ff" [expr {[sta::worst_slack_scene ff min] * $ps}]]
append text [format "%-28s %10.1f ps\n" "setup TNS, ss" [expr {[sta::total_negative_slack_scene_cmd ss max] * $ps}]]
append text [format "%-28s %10.1f ps\n" "hold TNS, ff" [expr {[sta::total_negative_slack_scene_cmd ff min] * $ps}]]
append text "\n[tree_lines "Clock tree after repair"]"
append text "\n[format_cell_summary [cell_summary]]"
write_report 4_2_cts.rpt $text

write_stage 4_2_cts
