# ============================================================================
# p0f_top.func.sdc: pion finder top, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axi_clk is clk divided by two outside the block with coincident rising
# edges, so both are primary clocks in phase and are timed as one
# synchronous pair.
create_clock -name clk     -period 941  -waveform {0 470.5} [get_ports clk]
create_clock -name axi_clk -period 1882 -waveform {0 941}   [get_ports axi_clk]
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
# Budgets count from the mean clock arrival at the registers. Clock ports
# take no delay, because OpenSTA refuses one against a clock on its own port.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Strip planes
set strip_inputs  [get_ports {strip_*_valid strip_*_last strip_*_data*}]
set strip_outputs [get_ports {strip_*_ready}]
set_input_delay  {*}$outside -max 470 $strip_inputs
set_input_delay  {*}$outside -min 0   $strip_inputs
set_output_delay {*}$outside -max 470 $strip_outputs
set_output_delay {*}$outside -min 0   $strip_outputs

# Calorimeter clusters
set clus_inputs  [get_ports {clus_valid clus_data*}]
set clus_outputs [get_ports {clus_ready}]
set_input_delay  {*}$outside -max 425 $clus_inputs
set_input_delay  {*}$outside -min 0   $clus_inputs
set_output_delay {*}$outside -max 425 $clus_outputs
set_output_delay {*}$outside -min 0   $clus_outputs

# Trigger word
set trig_outputs [get_ports {trig_*}]
set_output_delay {*}$outside -max 375 $trig_outputs
set_output_delay {*}$outside -min 0   $trig_outputs

# AXI4-Lite and its reset, on axi_clk
set axi_inputs  [get_ports {axi_rst_n axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid
                            axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                            axi_rresp* axi_rvalid}]
set_input_delay  {*}$axi_outside -max 940 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# Reset and scan
set control_inputs  [get_ports {rst_n scan_en scan_in*}]
set control_outputs [get_ports {scan_out*}]
set_input_delay  {*}$outside -max 470 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 470 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs
