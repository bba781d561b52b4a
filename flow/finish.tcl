# ============================================================================
# finish.tcl: fill, supplies and the final database views
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 5_2_route
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only. The kit's decap cells carry M1 obstructions, which
# could break spacing to wires that were routed without them.
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before anything extracts parasitics, which drops the router's
# patches.
write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $::env(FILL_MASTERS) $::env(TAP_CELL_NAME)] $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Report and picture
# ----------------------------------------------------------------------------
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_MASTERS)} {
    incr fill
  }
}
set text "Final layout, $::env(DESIGN_NAME)\n\n"
append text [format_cell_summary [cell_summary]]
append text [format "%-28s %10d\n" "fillers" $fill]
write_report 6_1_finish.rpt $text

save_image -resolution 0.05 $reports_dir/6_final.png
