# ============================================================================
# top_global_place.tcl: port buffers and timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_stage 2_3_scan_swap
read_constraints
set_layers

# Most south ports stand over a tile, tens of microns from the nearest row,
# so their buffers are placed with the rest of the cells rather than
# legalized from the pin.
buffer_ports -inputs -outputs

global_placement \
  -timing_driven \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  $::env(PLACE_PAD) \
  -pad_right $::env(PLACE_PAD)

move_into_band
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 3_1_global_place
