source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# port budgets against the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# global route, which stops on overflow
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# setup repair on the global routes, since hold is repaired last on extracted wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
source scripts/timing_summary.tcl
file mkdir $stage_dir/global_route
timing_summary $stage_dir/global_route

# detailed route
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
set markers [detailed_route_num_drvs]

# The kit's technology LEF has no antenna rules, so this check stands for the record.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} {
    error "route: $antennas antenna violations"
}

# filler cells in every gap of the rows
filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

# reports
report_cell_usage -verbose > $stage_dir/cells.txt
report_design_area > $stage_dir/area.txt
set summary [open $stage_dir/route.txt w]
puts $summary "global route: no overflow on [join [split $::env(SIGNAL_LAYERS) -] { to }]"
puts $summary "detailed route: $markers violations left"
puts $summary "antenna violations: $antennas"
set area [open $stage_dir/area.txt]
puts $summary [string trim [read $area]]
close $area
close $summary
