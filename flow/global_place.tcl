# ============================================================================
# global_place.tcl: timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 2_3_scan_swap
read_constraints
set_layers

global_placement \
  -timing_driven \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  $::env(PLACE_PAD) \
  -pad_right $::env(PLACE_PAD)

global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 3_1_global_place
