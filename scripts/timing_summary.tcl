proc violations {scene side} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -slack_max 0 -format end -group_path_count 1000000 -endpoint_path_count 1
    }
    regexp -all {\(VIOLATED\)} $text
}

proc timing_summary {dir} {
    set summary [open $dir/timing.txt w]
    puts $summary [format "%-6s %12s %12s %8s %12s %12s %8s" corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
    foreach scene [sta::scenes] {
        set name [$scene name]
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend figures [violations $name $side]
        }
        puts $summary [format "%-6s %12.1f %12.1f %8d %12.1f %12.1f %8d" $name {*}$figures]
        report_checks -path_delay max -scenes $name -group_path_count 20 -format end > $dir/setup_ends_$name.txt
        report_checks -path_delay min -scenes $name -group_path_count 20 -format end > $dir/hold_ends_$name.txt
        report_checks -path_delay max -scenes $name -group_path_count 3 -fields {slew cap fanout} > $dir/setup_paths_$name.txt
        report_checks -path_delay min -scenes $name -group_path_count 3 -fields {slew cap fanout} > $dir/hold_paths_$name.txt
    }
    puts $summary "slack in ps, with on-chip variation"
    close $summary
}
