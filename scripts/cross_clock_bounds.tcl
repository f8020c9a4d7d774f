source flow/setup.tcl

# routed parasitics, one file for each corner
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner $::env(BOUNDS_SPEF_DIR)/$::env(DESIGN)_$corner.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)

# The worst hold slack between the two clocks bounds how far the top may skew lite_clk against clk at the pins:
# late by the clk to lite_clk slack, early by the lite_clk to clk slack.
set report [open $::env(BOUNDS_REPORT) w]
puts $report [format "%-8s %-22s %-22s" corner "lite_clk late at most" "lite_clk early at most"]
foreach corner $::env(STAGE_CORNERS) {
    set bounds {}
    foreach {from to} {clk lite_clk lite_clk clk} {
        set paths [find_timing_paths -path_delay min -corner $corner -from [get_clocks $from] -to [get_clocks $to]]
        if {![llength $paths]} {
            error "cross_clock_bounds: no hold path from $from to $to at $corner"
        }
        lappend bounds [format "%.1f ps" [get_property [lindex $paths 0] slack]]
    }
    puts $report [format "%-8s %-22s %-22s" $corner {*}$bounds]
}
close $report
