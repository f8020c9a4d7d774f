source flow/setup.tcl

# routed parasitics where the stage has them
if {[info exists ::env(SCREEN_SPEF)] && $::env(SCREEN_SPEF) ne ""} {
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $::env(SCREEN_SPEF)
    }
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(STAGE_SDC)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# endpoints of each group below its screen
set report [open $::env(SCREEN_REPORT) w]
puts $report "setup endpoints below each screen at the slow corner, $wires, period [get_property [get_clocks clk] period] ps"
puts $report [format "%-10s %10s %10s %12s" group screen endpoints "worst slack"]
foreach {group screen} $::env(SCREEN_PS) {
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $screen]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report [format "%-10s %10.1f %10d %12s" $group $screen [llength $paths] $worst]
}
close $report
