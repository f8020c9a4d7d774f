source flow/setup.tcl

# parasitics from the routed wires, which the power check reads at the typical corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN).spef

# one extraction for each corner, which the timing below and the hand-off views read
# The kit ships one set of RC rules, so both corners extract with its only model and their files come out
# equal in their values.
foreach corner $::env(STAGE_CORNERS) {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stage_dir/$::env(DESIGN)_$corner.spef
    read_spef -corner $corner $stage_dir/$::env(DESIGN)_$corner.spef
}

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
