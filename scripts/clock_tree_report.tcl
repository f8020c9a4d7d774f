source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# routed parasitics where the stage has them
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::env(TREE_SPEF)
    }
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
set_propagated_clock [all_clocks]

proc is_gate {inst} {
    get_property [get_cells [$inst getName]] is_clock_gate
}

proc is_repeater {inst} {
    set cell [get_cells [$inst getName]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {double([$wire getLength]) / $::dbu}]
    }
    set box [$net getTermBBox]
    expr {double([$box getDX] + [$box getDY]) / $::dbu}
}

# Walks the tree below a net. Each buffer, inverter and gate is kept with its level, counted from the clock
# port, and its sinks. A cell that is neither stops the walk and counts as a sink of its driver.
proc walk {net level driver} {
    global cells sinks_of wire_length
    set wire_length [expr {$wire_length + [net_length $net]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] || [is_gate $inst]} {
            set kind [expr {[is_gate $inst] ? "gate" : "buffer"}]
            lappend cells [list $inst $kind $level $driver]
            set next [output_net $inst]
            if {$next ne "NULL"} {
                walk $next [expr {$level + 1}] $inst
            }
        } else {
            dict lappend sinks_of $driver $iterm
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# registers and macros that a gate clocks, through its buffers
proc gate_sinks {gate} {
    global sinks_of children
    set found {}
    set pending [list $gate]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $sinks_of $inst]} {
            lappend found {*}[dict get $sinks_of $inst]
        }
        if {[dict exists $children $inst]} {
            foreach child [dict get $children $inst] {
                if {![is_gate $child]} {
                    lappend pending $child
                }
            }
        }
    }
    return $found
}

proc worst_slew {pin scene} {
    with_output_to_variable text {report_slews -scenes $scene -digits 2 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "clock_tree_report: no slew read at [get_full_name $pin] in $scene: $text"
    }
    expr {max($rise, $fall)}
}

set report [open $::env(TREE_REPORT) w]
puts $report "Clock trees on $wires wires, levels counted from the clock port"
set scenes [lmap scene [sta::scenes] {$scene name}]
set limit [dict get $::env(CTS_ARGS) -max_slew]
set near [expr {$limit - 5.0}]

foreach clock [concat $::env(CLOCK_PORT) $::env(BALANCED_CLOCKS)] {
    set cells {}
    set sinks_of {}
    set wire_length 0.0
    set port [$block findBTerm $clock]
    walk [$port getNet] 1 $port

    set children {}
    foreach entry $cells {
        lassign $entry inst kind level driver
        dict lappend children $driver $inst
    }

    # cells by level and master
    set by_level {}
    set masters {}
    foreach entry $cells {
        lassign $entry inst kind level driver
        set master [[$inst getMaster] getName]
        dict incr by_level "$level $master"
        dict incr masters $master
    }
    puts $report ""
    puts $report [format "clock %s: %d cells, %.0f um of clock wire (routed, or the pins' half perimeter)" \
        $clock [llength $cells] $wire_length]
    puts $report ""
    puts $report [format "%-6s %-22s %6s" level cell count]
    foreach key [lsort -dictionary [dict keys $by_level]] {
        lassign $key level master
        puts $report [format "%-6s %-22s %6d" $level $master [dict get $by_level $key]]
    }
    puts $report ""
    puts $report [format "%-22s %6s" cell total]
    foreach master [lsort [dict keys $masters]] {
        puts $report [format "%-22s %6d" $master [dict get $masters $master]]
    }

    # leaves: the cells that drive registers or macros
    set leaf_masters {}
    foreach entry $cells {
        lassign $entry inst kind level driver
        if {![dict exists $sinks_of $inst] || $kind ne "buffer"} continue
        set master [[$inst getMaster] getName]
        set fanout [llength [dict get $sinks_of $inst]]
        dict lappend leaf_masters $master $fanout
    }
    puts $report ""
    puts $report [format "%-22s %6s %8s %8s %8s" "leaf cell" count "least" mean most]
    foreach master [lsort [dict keys $leaf_masters]] {
        set fanouts [dict get $leaf_masters $master]
        puts $report [format "%-22s %6d %8d %8.1f %8d" $master [llength $fanouts] [tcl::mathfunc::min {*}$fanouts] \
            [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] [tcl::mathfunc::max {*}$fanouts]]
    }

    # each gate against the centre and span of the registers behind it
    set gate_lines {}
    foreach entry $cells {
        lassign $entry inst kind level driver
        if {$kind ne "gate"} continue
        set xs {}
        set ys {}
        set registers [gate_sinks $inst]
        foreach iterm $registers {
            lassign [location [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} {
            lappend gate_lines [format "%-48s %5d %5d %10s %10s" [$inst getName] $level 0 - -]
            continue
        }
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [location $inst] x y
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lappend gate_lines [format "%-48s %5d %5d %10.1f %10.1f" [$inst getName] $level [llength $registers] \
            [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $span]
    }
    if {[llength $gate_lines]} {
        puts $report ""
        puts $report "gates: distance to the centre of their registers and the registers' span (um)"
        puts $report [format "%-48s %5s %5s %10s %10s" gate level sinks distance span]
        puts $report [join $gate_lines \n]
    }

    # slew at the register and macro clock pins of this tree
    set pins {registers {} macros {}}
    dict for {driver iterms} $sinks_of {
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[[$inst getMaster] isBlock]} {
                dict lappend pins macros $pin
            } elseif {[get_property $pin is_register_clock]} {
                dict lappend pins registers $pin
            }
        }
    }
    puts $report ""
    puts $report [format "%-10s %-6s %6s %8s %8s %8s  %s" sinks corner pins worst "over $near" "over $limit" "worst pin"]
    dict for {group members} $pins {
        if {![llength $members]} continue
        foreach scene $scenes {
            set worst 0.0
            set over_near 0
            set over_limit 0
            set worst_pin {}
            foreach pin $members {
                set slew [worst_slew $pin $scene]
                if {$slew > $near} {incr over_near}
                if {$slew > $limit} {incr over_limit}
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
            puts $report [format "%-10s %-6s %6d %8.1f %8d %8d  %s" $group $scene [llength $members] $worst $over_near $over_limit \
                $worst_pin]
        }
    }
}

# hold buffers in the database
set hold 0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold
    }
}
puts $report ""
puts $report "hold buffers: $hold"
close $report
