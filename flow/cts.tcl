source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# root gate on the clock port's way into the core
set gates [get_cells -filter is_clock_gate $::env(ROOT_GATE).*]
if {[llength $gates] != 1} {
    error "cts: [llength $gates] clock gates match $::env(ROOT_GATE)"
}
set gate [$block findInst [get_full_name [lindex $gates 0]]]
set pin_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_width [[$gate getMaster] getWidth]
set gate_x [expr {min(max($pin_x - $gate_width / 2, [$core xMin]), [$core xMax] - $gate_width)}]
if {$pin_y <= [$core yMin]} {
    set gate_y [$core yMin]
} elseif {$pin_y >= [$core yMax]} {
    set gate_y [expr {[$core yMax] - $row_height}]
} else {
    error "cts: the clock port $::env(CLOCK_PORT) is on neither the south nor the north edge"
}
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
detailed_placement
$gate setPlacementStatus FIRM

# The SRAM clock pins are taken off before the tree is built, which would otherwise give them a macro
# tree of their own, clocked well before their registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property [get_property $pin liberty_port] is_clock]} continue
        set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# SRAM clock pins on the register tree: each gets a copy of the nearest buffer that drives registers, fed from
# that buffer's input, so that the macro is clocked with the registers around it.
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[get_property [get_cells [$inst getName]] is_buffer]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$output getNet]]
                }
            }
        } elseif {![get_property [get_cells [$inst getName]] is_clock_gate]} {
            lappend leaves $net
        }
    }
    return [lsort -unique $leaves]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set hung 0
foreach pair $macro_clocks {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf [tree_leaves $root] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL" || ![get_property [get_cells [$driver getName]] is_buffer]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $driver]
        }
    }
    if {![llength $best]} {
        error "cts: no leaf buffer on the tree of [$root getName] for [[$iterm getInst] getName]"
    }
    set driver [lindex $best 1]
    set feed NULL
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed [$input getNet]
        }
    }
    $iterm connect $feed
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_clock_$hung -net_name macro_clock_$hung
    incr hung
}

# Where the level names cells for it, each leaf buffer that drives registers alone takes the smallest of them that
# keeps the slew at each of its registers within CLOCK_LEAF_SLEW at the slow corner and clocks each of them at least
# CLOCK_LEAF_MARGIN before the latest register of its clock at both corners. The margin keeps the skew from growing
# once routing has slowed the long leaf nets more than the estimate did.
if {$::env(CLOCK_LEAF_RESIZE) ne ""} {
    source scripts/clock_report.tcl
    estimate_parasitics -placement
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set leaf_cells [lsort -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster $a] getArea] < [[[ord::get_db] findMaster $b] getArea] ? -1 : 1}
    }}} $::env(CLOCK_LEAF_RESIZE)]

    proc leaf_fits {pins clock bounds} {
        foreach pin $pins {
            if {[get_property $pin slew_max] > $::env(CLOCK_LEAF_SLEW)} {
                return 0
            }
            dict for {scene time} $bounds {
                if {[clock_arrival $pin $clock $scene] > $time} {
                    return 0
                }
            }
        }
        return 1
    }

    set resized {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set leaves {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} continue
            set net [get_nets -of_objects $pin]
            set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            if {[llength $driver] == 1 && [get_property $driver is_buffer]} {
                dict lappend leaves [get_full_name $driver] $pin
            }
        }
        set bounds {}
        foreach scene $scenes {
            set times {}
            dict for {leaf pins} $leaves {
                foreach pin $pins {
                    lappend times [clock_arrival $pin $name $scene]
                }
            }
            dict set bounds $scene [expr {[tcl::mathfunc::max {*}$times] - $::env(CLOCK_LEAF_MARGIN)}]
        }

        # leaves that also drive a gate, a buffer or a macro keep their cell
        dict for {leaf pins} $leaves {
            set output [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]
            set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            if {[llength $loads] != [llength $pins]} continue
            set original [get_property [get_lib_cells -of_objects [get_cells $leaf]] name]
            set area [[[ord::get_db] findMaster $original] getArea]
            foreach cell $leaf_cells {
                if {[[[ord::get_db] findMaster $cell] getArea] >= $area} break
                replace_cell [get_cells $leaf] $cell
                if {[leaf_fits $pins $name $bounds]} {
                    dict incr resized "$original $cell"
                    break
                }
                replace_cell [get_cells $leaf] $original
            }
        }
    }
    dict for {change count} $resized {
        puts "cts: $count leaf buffers from [lindex $change 0] to [lindex $change 1]"
    }
}

# The lite clock is aligned with the core clock at the ports, but its tree is far smaller, so buffers at its root
# delay it until its registers are clocked with the core's at the slow corner.
set ::clock_tree_built 1
estimate_parasitics -placement
set delay_cell [lindex $::env(CLOCK_BUFFERS) 0]
foreach clock $::env(BALANCED_CLOCKS) {
    set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    set box [[lindex [$port getBPins] 0] getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set target [mean_clock_arrival $::env(CLOCK_PORT) slow]
    set start [mean_clock_arrival $clock slow]
    set added 0
    set step 0.0
    while {1} {
        set latency [mean_clock_arrival $clock slow]
        if {$target - $latency < $step / 2} break
        if {$added >= 64} {
            error "cts: 64 buffers leave $clock [format %.1f [expr {$target - $latency}]] ps before $::env(CLOCK_PORT)"
        }
        set before $latency
        insert_buffer -buffer_cell $delay_cell -net [$port getNet] -location $location \
            -buffer_name ${clock}_delay_$added -net_name ${clock}_delay_$added
        estimate_parasitics -placement
        incr added
        set step [expr {max($step, [mean_clock_arrival $clock slow] - $before)}]
    }
    puts [format "cts: %d buffers on the root of %s bring its mean latency from %.1f ps to %.1f ps, against %.1f ps of %s" \
        $added $clock $start [mean_clock_arrival $clock slow] $target $::env(CLOCK_PORT)]
}

# port budgets follow the tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# repair: setup at the slow corner, hold at both with a margin
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

connect_supplies

save_stage

# reports
estimate_parasitics -placement
source scripts/clock_report.tcl
clock_report $stage_dir/clocks.txt
source scripts/timing_summary.tcl
timing_summary $stage_dir
report_cell_usage -verbose > $stage_dir/cells.txt
report_design_area > $stage_dir/area.txt
