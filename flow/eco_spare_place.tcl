proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [center [$iterm getInst]]
    }
    list $x $y
}

# the centre of the pins that a spare connects: the drivers of its inputs and the loads of its output, leaving
# out its scan and clock pins and the next link of its chain
proc pins_centre {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $pin in {SE SI CLK}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} continue
            if {$output && [[$other getMTerm] getName] eq "SI"} continue
            lappend points [pin_place $other]
        }
        foreach bterm [$net getBTerms] {
            if {([$bterm getIoType] eq "INPUT") != $output} {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# distances of the used spares from the pins that they connect
set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set used {}
set beyond {}
foreach line [concat [read_list $patch_dir/spares_used.txt] [read_list $hookup_dir/spare_flops.txt]] {
    lassign $line name type spare
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        error "eco_place: spare $spare of $name is not in the database"
    }
    lassign [center $inst] x y
    lassign [pins_centre $inst] centre_x centre_y
    set far [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    lappend used [list $name $type $spare [format %.1f [expr {double($far) / $dbu}]]]
    if {$far > $reach} {
        lappend beyond $spare
    }
}

# spares left free, by type, in all and within reach of a used spare's pins
set table [open $::env(ECO_SPARE_TABLE)]
set free [dict create]
set free_near [dict create]
foreach line [split [read $table] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set cells [lassign $line cluster region centre_x centre_y clock]
    set tie [$block findNet ${cluster}_low]
    foreach entry $cells {
        lassign [split $entry :] name master
        set inst [$block findInst $name]
        set type [lindex [split [string map {_ASAP7_75t_ |} $master] |] 0]
        if {[string match TIE* $type]} continue
        set open 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin in {SE SI CLK QN}} continue
            if {([$iterm isInputSignal] && $net ne $tie) || ([$iterm isOutputSignal] && $net ne "NULL")} {
                set open 0
            }
        }
        if {!$open} continue
        dict incr free $type
        lassign [center $inst] x y
        foreach item $used {
            lassign [center [$block findInst [lindex $item 2]]] used_x used_y
            if {abs($x - $used_x) + abs($y - $used_y) <= $reach} {
                dict incr free_near $type
                break
            }
        }
    }
}
close $table

# lists for the routing of the changed nets and the frozen comparison
set changed_nets [read_list $hookup_dir/changed_nets.txt]
foreach name $changed_nets {
    if {[$block findNet $name] eq "NULL"} {
        error "eco_place: changed net $name is not in the database"
    }
}
write_list $stage_dir/changed_nets.txt $changed_nets
foreach list {new_cells removed_cells removed_nets new_clock_sinks} {
    write_list $stage_dir/$list.txt {}
}
file copy -force $hookup_dir/scan_chains.txt $stage_dir/scan_chains.txt
file copy -force $patch_dir/dead_gates.txt $stage_dir/dead_gates.txt
write_list $stage_dir/spares_used.txt $used
write_list $stage_dir/used_spares.txt [lsort [lmap item $used {lindex $item 2}]]

set types [lsort -unique [concat [lmap item $used {lindex $item 1}] [dict keys $free]]]
set dead_gates [read_list $patch_dir/dead_gates.txt]
set report [open $stage_dir/patch.txt w]
puts $report "cells added: 0, cells removed: 0, cells moved: 0"
puts $report "spares bound: [llength $used], reach $::env(ECO_SPARE_REACH) um"
puts $report [format "  %-10s %5s %14s %12s %12s" type used "max distance" "left free" "left near"]
foreach type $types {
    set distances [lmap item $used {expr {[lindex $item 1] eq $type ? [lindex $item 3] : [continue]}}]
    puts $report [format "  %-10s %5d %14s %12d %12d" $type [llength $distances] \
        [expr {[llength $distances] ? "[tcl::mathfunc::max {*}$distances] um" : "-"}] \
        [expr {[dict exists $free $type] ? [dict get $free $type] : 0}] \
        [expr {[dict exists $free_near $type] ? [dict get $free_near $type] : 0}]]
}
puts $report "spares beyond the reach from the centre of the pins that they connect: [llength $beyond] $beyond"
puts $report "dead gates left in place: [llength $dead_gates]"
puts $report "nets changed: [llength $changed_nets]"
puts $report ""
puts $report "cell, type, spare, distance from the centre of its pins (um)"
foreach item [lsort -index 0 $used] {
    puts $report "  [join $item {  }]"
}
puts $report ""
puts $report "dead gates: [join $dead_gates {, }]"
puts $report ""
set handle [open $patch_dir/cones.txt]
puts $report [string trim [read $handle]]
close $handle
puts $report ""
set handle [open $hookup_dir/hookup.txt]
puts $report [string trim [read $handle]]
close $handle
close $report

save_stage
