# test clocks
# In scan shift the tester drives both clock ports at 100 MHz, since the chip's divider is bypassed.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name lite_clk -period $shift_period [get_ports lite_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# test controls
# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]
set port_budget [expr {0.4 * $shift_period}]

# core clock ports: streams and scan
set core_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready scan_en scan_mode scan_in*}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid scan_out*}]
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# lite clock ports: register port and interrupt
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$lite -max $port_budget $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max $port_budget $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs

# asynchronous resets
# rst_n is asynchronous; in shift mode it reaches the registers through the synchronizer bypass, bounded to the port budget.
set_max_delay $port_budget -ignore_clock_latency -from [get_ports rst_n]
# The reset is held steady during shift, so the asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is the asynchronous ARESETn, bounded the same way through its bypass.
set_max_delay $port_budget -ignore_clock_latency -from [get_ports lite_rst_n]
# The lite reset is held steady during shift, so that input has no hold check either.
set_false_path -hold -from [get_ports lite_rst_n]
