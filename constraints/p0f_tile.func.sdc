# ============================================================================
# p0f_tile.func.sdc: pair-mass tile, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 -waveform {0 470.5} [get_ports clk]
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
# Mode
# ----------------------------------------------------------------------------
# Held low in functional mode: every scan flop captures D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [concat [all_inputs] [all_outputs]]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. The clock port
# itself takes no delay, because OpenSTA refuses one against its own clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 500 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0   $outputs
