# ============================================================================
# tile_spef.tcl: parasitics of the final layout
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage $::env(FINAL_STAGE)

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/$::env(FINAL_STAGE).spef
