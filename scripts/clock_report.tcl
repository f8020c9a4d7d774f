proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

proc clock_report {file} {
    set report [open $file w]
    set scenes [lmap scene [sta::scenes] {$scene name}]
    puts $report "Clock latency at the register clock pins, midway between early and late arrival (ps)"
    puts $report ""
    puts $report [format "%-10s %-6s %9s %8s %8s %8s %8s" clock corner registers first mean last skew]
    set slew_lines {}
    set macro_lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set registers {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
                lappend registers $pin
            }
        }
        set macros {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {[get_property [get_property $pin liberty_port] is_clock] && $name in [lmap other [get_property $pin clocks] {get_name $other}]} {
                    lappend macros $pin
                }
            }
        }
        set slew 0.0
        foreach pin $registers {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        lappend slew_lines [format "%-10s %8.1f" $name $slew]
        foreach scene $scenes {
            set times {}
            foreach pin $registers {
                set time [clock_arrival $pin $name $scene]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} {
                error "clock_report: no register of $name has a rising arrival at $scene"
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            puts $report [format "%-10s %-6s %9d %8.1f %8.1f %8.1f %8.1f" \
                $name $scene [llength $times] $first $mean $last [expr {$last - $first}]]
            foreach pin $macros {
                set time [clock_arrival $pin $name $scene]
                lappend macro_lines [format "%-52s %-6s %8.1f %+8.1f" [get_full_name $pin] $scene $time [expr {$time - $mean}]]
            }
        }
    }
    puts $report ""
    puts $report "Largest slew at a register clock pin, over all corners (ps)"
    puts $report ""
    puts $report [join $slew_lines \n]
    if {[llength $macro_lines]} {
        puts $report ""
        puts $report "Macro clock pins against the mean of their clock's registers (ps)"
        puts $report ""
        puts $report [format "%-52s %-6s %8s %8s" pin corner latency offset]
        puts $report [join [lsort $macro_lines] \n]
    }
    close $report
}
