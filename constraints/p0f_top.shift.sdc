# ============================================================================
# p0f_top.shift.sdc: pion finder top, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 100 MHz in phase, timed as one synchronous pair.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [concat [all_inputs] [all_outputs]]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs  [get_ports {axi_rst_n axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid
                            axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                            axi_rresp* axi_rvalid}]
set_input_delay  {*}$axi_outside -max 5000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 5000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# scan_en is not held by case analysis, so that its switching into and out
# of shift is timed within its budget like any other input.
set inputs  [get_ports {rst_n scan_en scan_in* strip_*_valid strip_*_last strip_*_data* clus_valid clus_data*}]
set outputs [get_ports {scan_out* strip_*_ready clus_ready trig_*}]
set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0    $outputs
