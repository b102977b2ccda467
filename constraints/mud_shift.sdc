# CLOCKS
# The tester drives both clock ports at 200 MHz during shift, rising edges aligned.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axil_clk -period 5000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# same 20 ps allowance between the clock ports as in functional operation
set port_skew 20
foreach {launch capture} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views are typical only, so their delays carry 10%.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# TEST CONTROLS
# Test mode holds both resets inactive during shift. scan_en stays free with the tester's budget, so that its nets
# and the gated registers are timed in this mode.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

# ports on the core clock
set core_inputs [get_ports {ant_in_* ch_tdata* ch_tvalid ch_tlast flt_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {ant_out_* ch_tready flt_tdata* flt_tvalid flt_tlast flt_tuser scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ports on the register clock, chain 15 included
set register_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready scan_in[15]}]
set register_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid irq scan_out[15]}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# RESETS
# rst_n and axil_rst_n are asynchronous to both clocks and enter two-flop synchronizers, so they have no input
# delay. Each is bounded instead, without clock latency, and has no hold check.
# core reset within one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# register reset within one register clock period
set_max_delay 2000 -ignore_clock_latency -from [get_ports axil_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
