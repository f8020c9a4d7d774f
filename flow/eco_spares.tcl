# The edit script has made the new nets and rewired the changed registers, and left the gates and registers to bind
# in spare_cells and spare_registers.
set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set trial [expr {[info exists ::env(ECO_SPARE_TRIAL)] && $::env(ECO_SPARE_TRIAL) ne ""}]

proc write_list {file names} {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {length} {
    format %.1f [expr {double($length) / $::dbu}]
}

# free spares by type
# A spare is free while every input of it is on its cluster's tie net and its output drives nothing.
set table [open $::env(ECO_SPARE_TABLE)]
set free [dict create]
set spare_clock [dict create]
set spare_tie [dict create]
set spare_count 0
foreach line [split [read $table] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set cells [lassign $line cluster region centre_x centre_y clock]
    set tie [$block findNet ${cluster}_low]
    if {$tie eq "NULL"} {
        error "eco_spares: no tie net ${cluster}_low of $cluster"
    }
    foreach entry $cells {
        lassign [split $entry :] name master
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "eco_spares: spare $name of $::env(ECO_SPARE_TABLE) is not a $master in the database"
        }
        incr spare_count
        set type [lindex [split [string map {_ASAP7_75t_ |} $master] |] 0]
        set open 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $type]} {
                if {$pin eq "D" && $net ne $tie} {
                    set open 0
                }
            } elseif {[$iterm isInputSignal] && $net ne $tie} {
                set open 0
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set open 0
            }
        }
        if {[string match TIE* $type] || !$open} continue
        dict lappend free $type $inst
        dict set spare_clock [$inst getName] $clock
        dict set spare_tie [$inst getName] $tie
    }
}
close $table

# cells to bind, with the nets of their pins
# A pin's neighbours are the driver of its net for an input and the loads for an output: pins of the start
# layout at their places, or other cells to bind.
set nodes [dict create]
foreach item $spare_cells {
    lassign $item name type pins
    dict set nodes $name [dict create type $type pins $pins register 0]
}
foreach item $spare_registers {
    lassign $item name type pins
    dict set nodes $name [dict create type $type pins $pins register 1]
}
set drivers [dict create]
set readers [dict create]
dict for {name node} $nodes {
    foreach {pin reference} [dict get $node pins] {
        set net [eco_target $reference]
        dict set nodes $name nets $pin $net
        if {$pin in {Y QN}} {
            dict set drivers [$net getName] $name
        } else {
            dict lappend readers [$net getName] $name
        }
    }
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [center [$iterm getInst]]
    }
    list $x $y
}

dict for {name node} $nodes {
    set fixed {}
    set linked {}
    dict for {pin net} [dict get $node nets] {
        set output [expr {$pin in {Y QN}}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] != $output && [$iterm getInst] ne "NULL"} {
                lappend fixed [pin_place $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {([$bterm getIoType] eq "INPUT") != $output} {
                set box [$bterm getBBox]
                lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {$output} {
            foreach other [expr {[dict exists $readers [$net getName]] ? [dict get $readers [$net getName]] : {}}] {
                if {$other ne $name} {
                    lappend linked $other
                }
            }
        } elseif {[dict exists $drivers [$net getName]]} {
            lappend linked [dict get $drivers [$net getName]]
        }
    }
    dict set nodes $name fixed $fixed
    dict set nodes $name linked $linked
}

# place of each cell to bind: its spare's once bound, else the mean of its neighbours, found in rounds
set core [$block getCoreArea]
set places [dict create]
dict for {name node} $nodes {
    dict set places $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
set bound [dict create]

proc pins_centre {name} {
    set points [dict get $::nodes $name fixed]
    foreach other [dict get $::nodes $name linked] {
        lappend points [dict get $::places $other]
    }
    if {![llength $points]} {
        error "eco_spares: $name connects no placed pin"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

proc estimate {} {
    for {set round 0} {$round < 50} {incr round} {
        dict for {name node} $::nodes {
            if {![dict exists $::bound $name]} {
                dict set ::places $name [pins_centre $name]
            }
        }
    }
}

proc distance {inst point} {
    lassign [center $inst] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# free spares of a type within reach of a point, nearest first, and of a clock for a flop
proc in_reach {type point clock} {
    set found {}
    foreach inst [expr {[dict exists $::free $type] ? [dict get $::free $type] : {}}] {
        if {$clock ne "" && [dict get $::spare_clock [$inst getName]] ne $clock} continue
        set far [distance $inst $point]
        if {$far <= $::reach} {
            lappend found [list $far $inst]
        }
    }
    lsort -integer -index 0 $found
}

# a bound gate of the type whose spare lies in reach of the point, and that has another free spare in reach of its
# own pins: the gate, its other spare and the spare that it leaves
proc swap_for {name type clock point} {
    dict for {other inst} $::bound {
        if {[dict get $::nodes $other type] ne $type || [distance $inst $point] > $::reach} continue
        set others [in_reach $type [pins_centre $other] $clock]
        if {[llength $others]} {
            return [list $other [lindex $others 0 1] $inst]
        }
    }
    return {}
}

proc take {type inst} {
    dict set ::free $type [lsearch -all -inline -not -exact [dict get $::free $type] $inst]
}

# A spare's inputs leave its tie net for the new nets, and its output joins its net. The spare and the tie net
# are kept from repair, and are freed only while they are rewired.
proc bind_spare {inst pins} {
    set tie [dict get $::spare_tie [$inst getName]]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_spares: spare [$inst getName] has no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            if {[$iterm getNet] ne $tie} {
                error "eco_spares: pin $pin of spare [$inst getName] is not on its tie net"
            }
            $iterm disconnect
            note_net $tie
        }
        set net [eco_target $reference]
        $iterm connect $net
        note_net $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $tie && ![string match SDF* [[$inst getMaster] getName]]} {
            error "eco_spares: input [[$iterm getMTerm] getName] of spare [$inst getName] is given no net"
        }
    }
    $tie setDoNotTouch 1
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Gates are bound one at a time, and the places of the others are estimated again after each. The gate with the
# fewest free spares of its type in reach goes first, to its nearest, so that a scarce type is not spent on a gate
# that had other choices. A gate with none in reach may take the spare of a gate bound before it, where that gate
# has another free spare in reach. Registers follow in the trial, at the nearest spare flop of their clock. In the
# ECO they are bound by their clock arrival in the next stage, among the spare flops in reach. The spares are wired
# once every choice is made.
set used {}
set misses {}
set waiting {}
dict for {name node} $nodes {
    if {![dict get $node register] || $trial} {
        lappend waiting $name
    }
}
set register_clocks_by_name [dict create {*}$eco_register_clocks]
set needed [dict create]
set reachable [dict create]

proc clock_of_node {name} {
    expr {[dict get $::nodes $name register] ? [dict get $::register_clocks_by_name $name] : ""}
}

dict for {name node} $nodes {
    dict incr needed [dict get $node type]
}
while {[llength $waiting]} {
    estimate
    set pick {}
    foreach name [lsort $waiting] {
        set type [dict get $nodes $name type]
        set clock [clock_of_node $name]
        set point [pins_centre $name]
        set candidates [in_reach $type $point $clock]
        foreach item $candidates {
            dict set reachable $type [[lindex $item 1] getName] 1
        }
        set rank [list [dict get $nodes $name register] [llength $candidates]]
        if {![llength $pick] || [lindex $rank 0] < [lindex $pick 0 0]
            || ([lindex $rank 0] == [lindex $pick 0 0] && [lindex $rank 1] < [lindex $pick 0 1])} {
            set pick [list $rank $name $type $clock $point $candidates]
        }
    }
    lassign $pick rank name type clock point candidates
    set waiting [lsearch -all -inline -not -exact $waiting $name]
    if {![llength $candidates]} {
        set swap [swap_for $name $type $clock $point]
        if {[llength $swap]} {
            lassign $swap other other_spare spare
            take $type $other_spare
            dict lappend free $type $spare
            dict set bound $other $other_spare
            dict set places $other [center $other_spare]
            set candidates [list [list [distance $spare $point] $spare]]
        }
    }
    if {![llength $candidates]} {
        set nearest [lsort -integer [lmap inst [expr {[dict exists $free $type] ? [dict get $free $type] : {}}] \
            {expr {$clock eq "" || [dict get $spare_clock [$inst getName]] eq $clock ? [distance $inst $point] : [continue]}}]]
        set text [format "no free %s%s within %s um of the pins of %s (nearest %s)" $type \
            [expr {$clock eq "" ? "" : " on $clock"}] $::env(ECO_SPARE_REACH) $name \
            [expr {[llength $nearest] ? "[microns [lindex $nearest 0]] um" : "none left"}]]
        if {!$trial} {
            error "eco_spares: $text"
        }
        lappend misses $text
        continue
    }
    lassign [lindex $candidates 0] far inst
    take $type $inst
    dict set bound $name $inst
    dict set places $name [center $inst]
}

# spares wired, with their distances from the centre of the pins that they connect once all are chosen
estimate
dict for {name inst} $bound {
    set type [dict get $nodes $name type]
    if {![dict get $nodes $name register] && !$trial} {
        bind_spare $inst [dict get $nodes $name pins]
    }
    lappend used [list $name $type [$inst getName] [microns [distance $inst [pins_centre $name]]]]
}

# the new registers' spare flops in reach, for the next stage
estimate
set register_lines {}
set flop_lines {}
dict for {name node} $nodes {
    if {![dict get $node register]} continue
    set clock [dict get $register_clocks_by_name $name]
    set point [pins_centre $name]
    set pins [dict get $node nets]
    lappend register_lines [list $name $clock [[dict get $pins D] getName] [[dict get $pins QN] getName]]
    set candidates [in_reach [dict get $node type] $point $clock]
    if {![llength $candidates] && !$trial} {
        error "eco_spares: no free [dict get $node type] on $clock within $::env(ECO_SPARE_REACH) um of the pins of $name"
    }
    lappend flop_lines [list $name {*}[lmap item $candidates {list [[lindex $item 1] getName] [microns [lindex $item 0]]}]]
}

# gates that drive nothing once the changed registers take their new cones
# They stay in place, since the base layers cannot change, and a gate whose loads are all such gates is one too.
set dead [dict create]
proc live_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $::dead [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc deadable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" || ([$iterm isOutputSignal] && [live_loads $net])} {
            return 0
        }
    }
    return 1
}

set pending $loosened
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[live_loads $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $dead [$driver getName]] || ![deadable $driver]} continue
        dict set dead [$driver getName] 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
                lappend pending [$input getNet]
            }
        }
    }
}

# lists for the later stages
set type_names [lsort [dict keys $needed]]
if {$trial} {
    set report [open $stage_dir/trial.txt w]
    puts $report "Spare binding tried on $::env(STAGE_INPUT), reach $::env(ECO_SPARE_REACH) um"
    puts $report [format "%-10s %7s %7s %16s %12s" type needed bound "free in reach" "free in all"]
    foreach type $type_names {
        set all [expr {[dict exists $free $type] ? [llength [dict get $free $type]] : 0}]
        set count [llength [lsearch -all -index 1 $used $type]]
        incr all $count
        puts $report [format "%-10s %7d %7d %16d %12d" $type [dict get $needed $type] $count \
            [expr {[dict exists $reachable $type] ? [dict size [dict get $reachable $type]] : 0}] $all]
    }
    puts $report ""
    puts $report "bound cells: cell, type, spare, distance from the centre of its pins (um)"
    foreach item $used {
        puts $report "  [join $item {  }]"
    }
    puts $report "misses: [llength $misses]"
    foreach text $misses {
        puts $report "  $text"
    }
    close $report
    return
}

write_list $stage_dir/new_cells.txt {}
write_list $stage_dir/removed_cells.txt {}
write_list $stage_dir/removed_nets.txt {}
write_list $stage_dir/dead_gates.txt [lsort [dict keys $dead]]
write_list $stage_dir/spares_used.txt $used
write_list $stage_dir/register_spares.txt $flop_lines
write_list $stage_dir/changed_nets.txt [lsort [dict keys $touched]]
write_list $stage_dir/changed_registers.txt [lsort $eco_changed_registers]
write_list $stage_dir/new_registers.txt [lsort $register_lines]

set report [open $stage_dir/spares.txt w]
puts $report "spares of the start layout: $spare_count, reach $::env(ECO_SPARE_REACH) um"
puts $report "gates bound to spares: [llength $used], and the cells needed by type, the flops bound in the next stage"
foreach type $type_names {
    puts $report [format "  %-10s %d" $type [dict get $needed $type]]
}
puts $report "new registers, bound in the next stage: [llength $register_lines]"
puts $report "dead gates left in place: [dict size $dead]"
puts $report "nets changed: [dict size $touched]"
close $report

save_stage
