# ============================================================================
# detail_place.tcl: port buffers, electrical repair and legal placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 3_2_scan_stitch
read_constraints
set_layers
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_report 3_3_detail_place.rpt [format_cell_summary [cell_summary]]
write_stage 3_place
