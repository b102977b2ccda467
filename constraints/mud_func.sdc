# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 [get_ports axil_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 20 ps apart at the block boundary, so the 2:1 crossing carries that skew
# on top of the margin inside the block, in both directions.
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
# Scan is off in functional operation. The implementation flow sets MUD_SCAN_FREE and leaves both
# free, so that the scan enable nets and the shift paths are timed and repaired for hold there.
if {![info exists ::env(MUD_SCAN_FREE)]} {
  # scan enable low in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # test mode low in functional operation
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

# antenna bus
set_input_delay {*}$core_clock -max 450 [get_ports {ant_in_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ant_in_*}]
set_output_delay {*}$core_clock -max 450 [get_ports {ant_out_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {ant_out_*}]

# channel stream
set_input_delay {*}$core_clock -max 400 [get_ports {ch_tdata* ch_tvalid ch_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {ch_tdata* ch_tvalid ch_tlast}]
set_output_delay {*}$core_clock -max 400 [get_ports ch_tready]
set_output_delay {*}$core_clock -min 0 [get_ports ch_tready]

# filter stream
set_input_delay {*}$core_clock -max 350 [get_ports flt_tready]
set_input_delay {*}$core_clock -min 0 [get_ports flt_tready]
set_output_delay {*}$core_clock -max 350 [get_ports {flt_tdata* flt_tvalid flt_tlast flt_tuser}]
set_output_delay {*}$core_clock -min 0 [get_ports {flt_tdata* flt_tvalid flt_tlast flt_tuser}]

# register interface
set axil_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid irq}]
set_input_delay {*}$register_clock -max 900 $axil_inputs
set_input_delay {*}$register_clock -min 0 $axil_inputs
set_output_delay {*}$register_clock -max 900 $axil_outputs
set_output_delay {*}$register_clock -min 0 $axil_outputs

# scan ports
# Their data has no functional budget. Half a cycle of the chain's clock keeps every chain end timed, and the
# shift mode holds them to the tester's budget. Chain 15 runs on axil_clk.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 500 $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max 500 $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$register_clock -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]

# test controls
# scan_en and test_mode are quasi-static and held by case analysis here. The implementation flow leaves them free
# and times them from the register clock's edge, a full core cycle into either domain.
if {[info exists ::env(MUD_SCAN_FREE)]} {
  set_input_delay {*}$register_clock -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$register_clock -min 0 [get_ports {scan_en test_mode}]
}

# RESETS
# rst_n and axil_rst_n are asynchronous to both clocks and enter two-flop synchronizers, so they have no input
# delay. Each is bounded instead, without clock latency, and has no hold check.
# core reset within one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# register reset within one register clock period
set_max_delay 2000 -ignore_clock_latency -from [get_ports axil_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
