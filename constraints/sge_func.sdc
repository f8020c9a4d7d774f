# grade: clock period of each level built from this RTL
# The flow and sign-off name the grade in SGE_GRADE, and a copy handed off names it below.
if {[info exists ::env(SGE_GRADE)] && $::env(SGE_GRADE) ne ""} {
    set grade $::env(SGE_GRADE)
} else {
    set grade sge
}
switch -- $grade {
    sge {
        set core_period 943.4
    }
    sge_1250 {
        set core_period 800.0
    }
    default {
        error "sge_func.sdc: no grade $grade"
    }
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# lite clock
# lite_clk is clk divided by two outside the block, with its rising edges on rising edges of clk.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]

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
# The layout flow sets flow_scan_free to time the shift paths at the core clock as well, so that they get hold repair.
if {![info exists flow_scan_free]} {
    # functional mode: scan shift and clock gate test enables off
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: reset synchronizer bypass off
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$grade ne "sge"} {
    # The grades after sge leave only scan_en free in the flow, for the hold repair of the shift paths. The bypasses
    # that scan_mode selects are timed by sign-off in the shift mode alone, at its 10 ns.
    set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]
set_load 4 [get_ports s_axis_tready]

# port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# west stream input, tile buffer adjacent
set west_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 380 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# east stream output, bridge farther off
set east_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 420 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set_input_delay {*}$core -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# north register port and interrupt
set north_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set north_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$lite -max 940 $north_inputs
set_input_delay {*}$lite -min 0 $north_inputs
set_output_delay {*}$lite -max 940 $north_outputs
set_output_delay {*}$lite -min 0 $north_outputs

# south scan ports
# The scan budget is 40% of sge's period at every grade, because the tester's delay outside the block does not
# shrink with the block's clock.
set scan_budget [expr {0.4 * 943.4}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# asynchronous resets
# rst_n is asynchronous and reaches only the core reset synchronizer (and, in scan_mode, its bypass), so its
# assertion is bounded to one core period instead of a clocked input delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer removes any hold relation to clk, so the asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
# lite_rst_n is the asynchronous ARESETn into the lite reset synchronizer, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_ports lite_rst_n]
# The lite synchronizer removes any hold relation to lite_clk, so that input has no hold check either.
set_false_path -hold -from [get_ports lite_rst_n]
