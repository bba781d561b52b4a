# ============================================================================
# top_detail_place.tcl: electrical repair and legal placement of the top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_stage 3_2_scan_stitch
read_constraints
set_layers
estimate_parasitics -placement

repair_design

# The top has no later stage before the clock tree that repairs setup, and
# its placed timing is judged, so the worst paths are repaired here.
repair_timing -setup
legalize_in_band

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_report 3_3_detail_place.rpt [format_cell_summary [own_cell_summary]]
write_stage 3_place
