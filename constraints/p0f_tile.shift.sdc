# ============================================================================
# p0f_tile.shift.sdc: pair-mass tile, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [concat [all_inputs] [all_outputs]]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan_en is not held by case analysis, so that its switching into and out
# of shift is timed within its budget like any other input.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0    $outputs
