# candidate spare flops of each new register, in reach of its pins
set spare_candidates [dict create]
foreach line [read_list $::env(ECO_PATCH_DIR)/register_spares.txt] {
    dict set spare_candidates [lindex $line 0] [lrange $line 1 end]
}

# nets of the registers still to bind, where the traces below stop
set pending_d [dict create]
set pending_q [dict create]
foreach line $spare_registers {
    lassign $line name port d_net q_net
    dict set pending_d $d_net $name
    dict set pending_q $q_net $name
}

# flops, and registers still to bind, in the fan-in of a net and in the fan-out of a net, through gates
proc fanin_of {start} {
    set found {}
    set seen [dict create]
    set pending [list $start]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict exists $::pending_q [$net getName]]} {
            lappend found [dict get $::pending_q [$net getName]]
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        if {[is_flop $driver]} {
            lappend found $driver
            continue
        }
        if {[[$driver getMaster] isSequential]} continue
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND CLOCK}} {
                lappend pending [$input getNet]
            }
        }
    }
    lsort -unique $found
}

proc fanout_of {start} {
    set found {}
    set seen [dict create]
    set pending [list $start]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict exists $::pending_d [$net getName]]} {
            lappend found [dict get $::pending_d [$net getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_flop $load]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $load
                }
                continue
            }
            if {[[$load getMaster] isSequential]} continue
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    lsort -unique $found
}

# clock port and arrivals of a flop, or of a register bound earlier in this stage
set bound_flops [dict create]
proc partner {item} {
    if {[dict exists $::bound_flops $item]} {
        set item [dict get $::bound_flops $item]
    } elseif {[dict exists $::pending_q $item] || [lsearch -exact -index 0 $::spare_registers $item] >= 0} {
        return {}
    }
    list [lindex [clock_of $item] 0] [arrivals $item]
}

# A spare flop within the early guard of its clock's earliest register, or the late guard of its latest, is noted.
# It is not passed over as a leaf is in sge_eco1's choice, since no sink joins its leaf, so no arrival moves.
proc inside_guards {inst port} {
    lassign [dict get $::extremes $port] lows highs
    foreach low $lows high $highs time [arrivals $inst] {
        if {$time < $low + $::early_guard || $time > $high - $::late_guard} {
            return 0
        }
    }
    return 1
}

# Registers that launch into no other clock are bound first. Each candidate is scored as a leaf is in sge_eco1's
# choice: its smallest margin over the new paths between the clocks and both corners, launch minus capture minus
# the start layout's bound. Of the flops within 1 ps of the best score the nearest to the register's pins is taken.
set ordered {}
foreach line $spare_registers {
    lassign $line name port d_net q_net
    set launches [fanin_of [$block findNet $d_net]]
    set captures [fanout_of [$block findNet $q_net]]
    lappend ordered [list [llength $captures] $name $port $d_net $q_net $launches $captures]
}

set destroyed {}
set bindings {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {
    lassign $entry count name port d_net q_net launches captures
    set paths {}
    foreach kind {launch capture} others [list $launches $captures] {
        foreach other $others {
            set found [partner $other]
            if {![llength $found]} continue
            lassign $found other_port times
            if {$other_port eq $port} continue
            set pair [expr {$kind eq "launch" ? "$other_port,$port" : "$port,$other_port"}]
            set label [expr {[string match *dbInst* $other] ? [$other getName] : $other}]
            lappend paths [list $kind $label $times [dict get $bounds $pair]]
        }
    }
    if {![dict exists $spare_candidates $name] || ![llength [dict get $spare_candidates $name]]} {
        error "eco_spare_flops: no spare flop of $port in reach of the pins of $name"
    }
    set scored {}
    set guarded {}
    foreach candidate [dict get $spare_candidates $name] {
        lassign $candidate spare far
        set inst [$block findInst $spare]
        if {$inst eq "NULL" || [lindex [clock_of $inst] 0] ne $port} {
            error "eco_spare_flops: spare flop $spare is not a flop of $port"
        }
        if {![inside_guards $inst $port]} {
            lappend guarded $spare
        }
        set times [arrivals $inst]
        set margins {}
        foreach path $paths {
            lassign $path kind other other_times limits
            foreach arrival $times time $other_times limit $limits {
                lappend margins [expr {$kind eq "launch" ? $time - $arrival - $limit : $arrival - $time - $limit}]
            }
        }
        lappend scored [list [expr {[llength $margins] ? [tcl::mathfunc::min {*}$margins] : 0.0}] $far $inst $times]
    }
    set best [tcl::mathfunc::max {*}[lmap item $scored {lindex $item 0}]]
    set choice {}
    foreach item $scored {
        if {[lindex $item 0] < $best - $score_window} continue
        if {![llength $choice] || [lindex $item 1] < [lindex $choice 1]} {
            set choice $item
        }
    }
    lassign $choice score far inst times

    # A spare flop keeps its clock, SE, SI and chain. Its D leaves the tie net, and the register's loads join its QN.
    set tie [[$inst findITerm D] getNet]
    if {$tie eq "NULL" || ![string match *_low [$tie getName]]} {
        error "eco_spare_flops: D of spare flop [$inst getName] is not on its tie net"
    }
    $tie setDoNotTouch 0
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect [$block findNet $d_net]
    $tie setDoNotTouch 1
    note_net $tie
    note_net [$block findNet $d_net]
    set chain [[$inst findITerm QN] getNet]
    set q [$block findNet $q_net]
    foreach iterm [$q getITerms] {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $chain
        $load setDoNotTouch $kept
    }
    odb::dbNet_destroy $q
    lappend destroyed $q_net
    note_net $chain
    dict set bound_flops $name $inst
    dict unset pending_d $d_net
    dict unset pending_q $q_net
    lappend bindings [dict create name $name inst $inst port $port far $far score $score times $times paths $paths \
        scored $scored guarded $guarded chain [$chain getName]]
}

# the chains as they were
set chains [trace_chains $chain_count]
if {[chain_lines $chains] ne $start_lines} {
    error "eco_spare_flops: the chains changed when the spare flops were bound"
}

# lists and report
proc write_list {file names} {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

set changed [dict create]
foreach name [concat [read_list $::env(ECO_PATCH_DIR)/changed_nets.txt] [dict keys $touched]] {
    if {$name ni $destroyed} {
        dict set changed $name 1
    }
}
write_list $stage_dir/changed_nets.txt [lsort [dict keys $changed]]
write_list $stage_dir/new_clock_sinks.txt {}
write_list $stage_dir/spare_flops.txt [lmap binding $bindings {list [dict get $binding name] SDFHx1 \
    [[dict get $binding inst] getName] [dict get $binding far]}]
set report [open $stage_dir/scan_chains.txt w]
puts $report [join $start_lines \n]
close $report

set report [open $stage_dir/hookup.txt w]
puts $report "Hold slack bounds of the start layout between the clocks ([join $corners /], ps)"
dict for {pair slacks} $bounds {
    puts $report [format "  %-20s %s" [string map {, " to "} $pair] [join [lmap value $slacks {format %.1f $value}] /]]
}
puts $report "Earliest and latest register arrival of each clock ([join $corners /], ps)"
dict for {port limits} $extremes {
    lassign $limits lows highs
    puts $report [format "  %-20s %s to %s" $port [join [lmap value $lows {format %.1f $value}] /] \
        [join [lmap value $highs {format %.1f $value}] /]]
}
foreach binding $bindings {
    puts $report ""
    puts $report "register [dict get $binding name]"
    puts $report [format "  spare flop %s on %s, %s um from the centre of its pins, QN on the chain net %s" \
        [[dict get $binding inst] getName] [dict get $binding port] [dict get $binding far] [dict get $binding chain]]
    puts $report "  arrival ([join $corners /], ps): [join [lmap value [dict get $binding times] {format %.1f $value}] /]"
    foreach path [dict get $binding paths] {
        lassign $path kind other times limits
        puts $report [format "  %s %s, arrival %s, bound %s" [expr {$kind eq "launch" ? "launched from" : "captured by"}] \
            $other [join [lmap value $times {format %.1f $value}] /] [join [lmap value $limits {format %.1f $value}] /]]
    }
    puts $report [format "  smallest clock margin over the paths: %.1f ps" [dict get $binding score]]
    puts $report "  candidate spare flops: arrival, distance and score"
    foreach item [lsort -real -decreasing -index 0 [dict get $binding scored]] {
        lassign $item score far inst times
        puts $report [format "    %-20s %s  %5s um  score %6.1f" [$inst getName] \
            [join [lmap value $times {format %.1f $value}] /] $far $score]
    }
    if {[llength [dict get $binding guarded]]} {
        puts $report "  within the guards of the clock's earliest or latest register: [dict get $binding guarded]"
    }
}
close $report

save_stage
