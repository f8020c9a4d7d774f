source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# first global placement, to give the scan flops their places, with the MAC rows held to the floorplan's bands
global_placement -density $::env(PLACE_DENSITY)

foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# spare cells, ahead of the chains so that their flops are stitched with the others
if {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne ""} {
    source flow/spares.tcl
}

# scan chains, stitched by clock branch and location
# the clock gate that a clock pin hangs on, or the clock port where no gate lies between, and the port at the root
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [$bterm getName]]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list [$driver getName] [lindex [clock_branch [$driver findITerm CLK]] 1]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return {none none}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc drives_anything {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
        $iterm connect $net
    }
    return $net
}

# Consecutive flops of a chain share a clock gate wherever they can, so that a shift path starts and ends on
# the same branch of the tree, and mostly on the same leaf buffer. The branches are visited one after the
# other, each from the one nearest the last, and within a branch the flops are taken in columns of 5 um,
# up one column and down the next. The whole order is then cut into chains of equal length.
set flops_by_branch [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    lassign [clock_branch [$inst findITerm CLK]] branch root
    dict lappend flops_by_branch $branch [list $x $y [$inst getName] $root]
}

set column_width [expr {5 * $dbu}]
set branches {}
dict for {branch members} $flops_by_branch {
    set x_min [tcl::mathfunc::min {*}[lmap flop $members {lindex $flop 0}]]
    set columns [dict create]
    foreach flop $members {
        dict lappend columns [expr {([lindex $flop 0] - $x_min) / $column_width}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        if {$upward} {
            lappend order {*}[lsort -integer -index 1 [dict get $columns $column]]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 [dict get $columns $column]]
        }
        set upward [expr {!$upward}]
    }
    lappend branches [list $branch $order]
}

set core [$block getCoreArea]
set here [list [$core xMin] [$core yMin]]
set flops {}
while {[llength $branches]} {
    set best {}
    set index 0
    foreach entry $branches {
        lassign [lindex $entry 1 0] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $index]
        }
        incr index
    }
    set entry [lindex $branches [lindex $best 1]]
    set branches [lreplace $branches [lindex $best 1] [lindex $best 1]]
    foreach flop [lindex $entry 1] {
        lappend flops [linsert $flop end [lindex $entry 0]]
    }
    set here [lrange [lindex $flops end] 0 1]
}
set count [llength $flops]

set chains $::env(SCAN_CHAINS)
set report [open $stage_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

    # Where a chain passes from one clock to the other, a lockup latch on the launching clock holds the
    # data there for half a cycle.
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous {}
    foreach flop $order {
        set inst [$block findInst [lindex $flop 2]]
        if {$previous ne "" && [lindex $previous 3] ne [lindex $flop 3]} {
            set source [$block findInst [lindex $previous 2]]
            lassign [center $source] x y
            set latch [add_cell $::env(LOCKUP_CELL) scan_lockup_${chain}_$lockups $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
            set net [output_net $latch Q]
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        set previous $flop
    }

    # The chain's end drives its scan output through an AND with scan_mode, in place of the tie cell, so
    # the output stays low in functional mode instead of showing a flop that no reset clears.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    # The synthesized netlist drives the port low through a buffer from a tie cell. Each cell that no longer
    # drives anything goes, up to and including the tie cell once it has no load left.
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        while {$driver ne "NULL" && ![drives_anything $driver]} {
            set source NULL
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set source [output_driver [$input getNet]]
                }
            }
            odb::dbInst_destroy $driver
            set driver $source
        }
    }
    # The gate stands at its port, beside the scan_mode input, and is kept from timing repair, which would
    # otherwise remap it into cells that the chain check cannot follow. A buffer of its own drives the port.
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set y [expr {max([$port_box yMin], [$core yMin])}]
    set gate [add_cell AND2x2_ASAP7_75t_L scan_out_gate_$chain $x $y]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    set gate_net [odb::dbNet_create $block scan_out_gate_${chain}_Y]
    [$gate findITerm Y] connect $gate_net
    $gate setDoNotTouch 1
    set port_buffer [add_cell BUFx2_ASAP7_75t_L scan_out_buffer_$chain $x $y]
    [$port_buffer findITerm A] connect $gate_net
    [$port_buffer findITerm Y] connect $port_net

    set domains [lsort -unique [lmap flop $order {lindex $flop 3}]]
    set changes 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[lindex $order $index 4] ne [lindex $order [expr {$index - 1}] 4]} {
            incr changes
        }
    }
    puts $report [format "chain %d: %d flops, clocks %s, %d changes of clock gate, first %s, last %s" \
        $chain [llength $order] $domains $changes [lindex $order 0 2] [lindex $order end 2]]
}
puts $report "lockup latches: $lockups"
close $report

# placement with the chains in, timing driven
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# repair at the slow corner
estimate_parasitics -placement
set cells_before_ports [dict create]
foreach inst [$block getInsts] {
    dict set cells_before_ports [$inst getName] 1
}
buffer_ports

# Setup repair may take a port's buffer out as it would any other, which leaves the port on logic. Where the
# level asks for it, the port buffers are kept from the repairs.
if {$::env(KEEP_PORT_BUFFERS) ne ""} {
    set kept 0
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before_ports [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "place: $kept port buffers kept from the repairs"
}
repair_design
repair_timing -setup
detailed_placement

# second round of setup repair on legal places
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# new cells on the supplies
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $stage_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $stage_dir/setup_paths.txt
report_cell_usage -verbose > $stage_dir/cells.txt
report_design_area > $stage_dir/area.txt
set summary [open $stage_dir/summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner with OCV" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

# congestion of a trial global route, not kept
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
