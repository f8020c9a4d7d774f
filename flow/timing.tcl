source flow/setup.tcl

# parasitics from the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN).spef
read_spef $stage_dir/$::env(DESIGN).spef

# port budgets against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

source scripts/timing_summary.tcl
timing_summary $stage_dir
source scripts/clock_report.tcl
clock_report $stage_dir/clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.txt

# hold buffers by cause
source scripts/hold_report.tcl
hold_report $stage_dir $::env(ECO_HOLD_MARGIN)
