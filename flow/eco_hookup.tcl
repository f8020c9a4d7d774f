source flow/setup.tcl
source scripts/clock_report.tcl

# The start database's parasitics give the arrival of every leaf of the clock trees, which the patch did not touch.
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set touched [dict create]
proc note_net {net} {
    dict set ::touched [$net getName] 1
}

proc read_list {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# In metal-only mode a new register is a pair of nets, its D and QN, that a spare flop takes further below.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) ne ""}]
set new_registers {}
set register_clocks [dict create]
set spare_registers {}
foreach line [read_list $::env(ECO_PATCH_DIR)/new_registers.txt] {
    lassign $line name port
    if {$metal_only} {
        lappend spare_registers $line
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_hookup: new register $name is not in the database"
    }
    lappend new_registers $inst
    dict set register_clocks $name $port
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![string match ICG* [$master getName]] && [$master findMTerm CLK] ne "NULL"}
}

proc is_scan_flop {inst} {
    expr {[is_flop $inst] && [[$inst getMaster] findMTerm SI] ne "NULL"}
}

# the clock port at the root of a clock net, and the first clock gate on the way there, if any
proc clock_source {net} {
    set gate none
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gate]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "none"} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return {none none}
}

proc clock_of {inst} {
    if {[dict exists $::register_clocks [$inst getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
        return [list [dict get $::register_clocks [$inst getName]] none]
    }
    clock_source [[$inst findITerm CLK] getNet]
}

# clock of each clock port
set port_clocks [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set port_clocks [get_full_name $source] [get_name $clock]
    }
}
set corners $::env(STAGE_CORNERS)

proc arrivals {inst} {
    set port [lindex [clock_of $inst] 0]
    set times {}
    foreach corner $::corners {
        set time [clock_arrival [get_pins [$inst getName]/CLK] [dict get $::port_clocks $port] $corner]
        if {$time eq ""} {
            error "eco_hookup: no arrival of $port at [$inst getName] at $corner"
        }
        lappend times $time
    }
    return $times
}

# ungated clock leaves
# A leaf is a clock net that a buffer drives and that reaches clock pins of flops or lockup latches. Its arrival
# at each corner is the mean arrival at those pins, midway between early and late.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {![llength $sinks]} continue
    lassign [clock_source $net] port gate
    if {$gate ne "none"} continue
    set sums [lrepeat [llength $corners] 0.0]
    set lows {}
    set highs {}
    foreach inst $sinks {
        set times [arrivals $inst]
        set sums [lmap sum $sums time $times {expr {$sum + $time}}]
        set lows [expr {[llength $lows] ? [lmap low $lows time $times {expr {min($low, $time)}}] : $times}]
        set highs [expr {[llength $highs] ? [lmap high $highs time $times {expr {max($high, $time)}}] : $times}]
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend pins [list $x $y]
        }
    }
    lappend leaves [dict create net $net port $port gate $gate driver $driver sinks [llength $sinks] pins $pins \
        arrivals [lmap sum $sums {expr {$sum / [llength $sinks]}}] lows $lows highs $highs]
}

# The integration notes quote each clock's earliest and latest insertion delay over all of its registers, gated
# or not. A new sink and its rerouted leaf delay the leaf's flops, and the new flop itself comes a little after
# them. So a leaf is not a candidate if one of its flops lies within late_guard of its clock's latest arrival, or
# within early_guard of its earliest, at either corner. The early side needs less room, since a delayed earliest
# register moves that figure by no more than the leaf's own delay. Both guards are the level's settings.
set late_guard $::env(ECO_LATE_GUARD)
set early_guard $::env(ECO_EARLY_GUARD)
set extremes [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    set port [lindex [clock_of $inst] 0]
    if {![dict exists $port_clocks $port]} continue
    set times [arrivals $inst]
    if {[dict exists $extremes $port]} {
        lassign [dict get $extremes $port] lows highs
        set lows [lmap low $lows time $times {expr {min($low, $time)}}]
        set highs [lmap high $highs time $times {expr {max($high, $time)}}]
    } else {
        set lows $times
        set highs $times
    }
    dict set extremes $port [list $lows $highs]
}

set leaf_report [open $stage_dir/leaves.txt w]
puts $leaf_report "Ungated clock leaves: earliest, mean and latest arrival at their flops ([join $corners /], ps)"
foreach leaf [lsort -command {apply {{a b} {string compare [[dict get $a net] getName] [[dict get $b net] getName]}}} $leaves] {
    puts $leaf_report [format "%-32s %-10s %4d sinks  %s  %s  %s" [[dict get $leaf net] getName] [dict get $leaf port] \
        [dict get $leaf sinks] {*}[lmap key {lows arrivals highs} {join [lmap value [dict get $leaf $key] {format %.1f $value}] /}]]
}
close $leaf_report

proc inside_extremes {leaf} {
    lassign [dict get $::extremes [dict get $leaf port]] lows highs
    foreach low $lows high $highs leaf_low [dict get $leaf lows] leaf_high [dict get $leaf highs] {
        if {$leaf_low < $low + $::early_guard || $leaf_high > $high - $::late_guard} {
            return 0
        }
    }
    return 1
}

# The worst hold slack between two clocks in the start layout bounds how far the top may skew them at the pins.
set bounds [dict create]
foreach from [dict keys $port_clocks] {
    foreach to [dict keys $port_clocks] {
        if {$from eq $to} continue
        set slacks {}
        foreach corner $corners {
            set paths [find_timing_paths -path_delay min -corner $corner \
                -from [get_clocks [dict get $port_clocks $from]] -to [get_clocks [dict get $port_clocks $to]]]
            if {![llength $paths]} {
                error "eco_hookup: no hold path from $from to $to at $corner"
            }
            lappend slacks [get_property [lindex $paths 0] slack]
        }
        dict set bounds $from,$to $slacks
    }
}

# The same delay takes hold slack from the paths that the leaf's flops capture. A leaf whose flops capture a path
# between the clocks within late_guard of a bound, at either corner, is therefore not a candidate either, so that
# the bounds stay.
set bound_leaves [dict create]
dict for {pair slacks} $bounds {
    lassign [split $pair ,] from to
    foreach corner $corners slack $slacks {
        foreach path [find_timing_paths -path_delay min -scenes $corner -from [get_clocks [dict get $port_clocks $from]] \
            -to [get_clocks [dict get $port_clocks $to]] -slack_max [expr {$slack + $late_guard}] \
            -group_path_count 100000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            set inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
            if {$inst eq "NULL"} {
                error "eco_hookup: no instance of the end $end"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    dict set bound_leaves [[$iterm getNet] getName] $end
                }
            }
        }
    }
}

# flops in the fan-in of a flop's D pin and in the fan-out of its QN pin, through gates
proc fanin_flops {inst} {
    set found {}
    set seen [dict create]
    set pending [list [[$inst findITerm D] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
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

proc fanout_flops {inst} {
    set found {}
    set seen [dict create]
    set pending [list [[$inst findITerm QN] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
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

# distance from a flop to the nearest pin of a leaf, where the new clock wire branches off
proc distance {inst leaf} {
    lassign [center $inst] x y
    tcl::mathfunc::min {*}[lmap pin [dict get $leaf pins] {expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}}]
}

# clock wire per metre, as the tree was built
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set clock_wire_rc [expr {[est::wire_clk_resistance [sta::find_corner [lindex $corners 0]]] \
    * [est::wire_clk_capacitance [sta::find_corner [lindex $corners 0]]]}]

# delay of a new clock wire of this many database units, in ps
proc branch_delay {length} {
    set metres [expr {$length / double($::dbu) * 1e-6}]
    expr {$::clock_wire_rc * $metres * $metres / 2 * 1e12}
}

# Leaf choice. The new paths between the two clocks must keep at least the hold slack that bounds the skew in the
# start layout, and the clock part of each such path is its launch arrival minus its capture arrival. Each
# candidate leaf is scored by its smallest margin over those paths and both corners (launch minus capture minus the
# bound), and the best is taken. A flop that only captures from the other clock thus takes an early leaf, and one
# that also launches into the other clock lands between its launch and its capture. The data delays add to every
# margin and are left to the hold stage, which pads what remains. Flops that launch into no other clock are
# chosen first, since a launch from a flop without a leaf has no arrival yet. The new flop's arrival is the leaf's
# plus the delay of its own wire from the nearest pin of the leaf, so a far leaf pays for its distance, and of
# leaves within 1 ps of the best score the nearest is taken. The added load also delays the leaf's other flops,
# which the insertion delay check measures after routing.
set score_window 1.0
set placed_arrivals [dict create]

proc partner_arrivals {inst} {
    if {[dict exists $::placed_arrivals [$inst getName]]} {
        return [dict get $::placed_arrivals [$inst getName]]
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        return {}
    }
    arrivals $inst
}

set ordered {}
foreach inst $new_registers {
    set port [lindex [clock_of $inst] 0]
    set launches [lmap other [fanin_flops $inst] {expr {[lindex [clock_of $other] 0] ne $port ? $other : [continue]}}]
    set captures [lmap other [fanout_flops $inst] {expr {[lindex [clock_of $other] 0] ne $port ? $other : [continue]}}]
    lappend ordered [list [llength $captures] [$inst getName] $inst $port $launches $captures]
}
set hookups {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {
    lassign $entry count name inst port launches captures
    set candidates [lmap leaf $leaves {expr {[dict get $leaf port] eq $port && [dict get $leaf gate] eq "none"
        && [inside_extremes $leaf] && ![dict exists $bound_leaves [[dict get $leaf net] getName]] ? $leaf : [continue]}}]
    if {![llength $candidates]} {
        error "eco_hookup: no ungated leaf of $port away from its earliest and latest registers and the bound paths' ends for $name"
    }
    set paths {}
    foreach other $launches {
        set times [partner_arrivals $other]
        if {[llength $times]} {
            lappend paths [list launch $other $times [dict get $bounds [lindex [clock_of $other] 0],$port]]
        }
    }
    foreach other $captures {
        set times [partner_arrivals $other]
        if {[llength $times]} {
            lappend paths [list capture $other $times [dict get $bounds $port,[lindex [clock_of $other] 0]]]
        }
    }
    set scored {}
    foreach leaf $candidates {
        set branch [branch_delay [distance $inst $leaf]]
        set margins {}
        foreach path $paths {
            lassign $path kind other times limits
            foreach arrival [lmap time [dict get $leaf arrivals] {expr {$time + $branch}}] time $times limit $limits {
                lappend margins [expr {$kind eq "launch" ? $time - $arrival - $limit : $arrival - $time - $limit}]
            }
        }
        lappend scored [list [expr {[llength $margins] ? [tcl::mathfunc::min {*}$margins] : 0.0}] $leaf]
    }
    set best [tcl::mathfunc::max {*}[lmap item $scored {lindex $item 0}]]
    set choice {}
    foreach item $scored {
        lassign $item score leaf
        if {$score < $best - $score_window} continue
        set far [distance $inst $leaf]
        if {![llength $choice] || $far < [lindex $choice 0]} {
            set choice [list $far $score $leaf]
        }
    }
    lassign $choice far score leaf
    set table {}
    foreach item [lsort -real -decreasing -index 0 $scored] {
        lassign $item other_score other
        set far_other [distance $inst $other]
        lappend table [format "    %-28s %s  %6.1f um, wire %4.1f ps  score %6.1f" [[dict get $other net] getName] \
            [join [lmap value [dict get $other arrivals] {format %.1f $value}] /] \
            [expr {$far_other / double($::dbu)}] [branch_delay $far_other] $other_score]
    }
    set net [dict get $leaf net]
    [$inst findITerm CLK] connect $net
    note_net $net
    set branch [branch_delay $far]
    dict set placed_arrivals $name [lmap time [dict get $leaf arrivals] {expr {$time + $branch}}]
    lappend hookups [dict create inst $inst leaf $leaf score $score distance $far branch $branch paths $paths table $table]
}

# scan chains, traced from each scan input through flops and lockup latches
# Timing repair has rebuffered some shift connections, with buffers or with pairs of inverters, so the trace
# passes through both and keeps count of the inversions.
proc chain_successor {net} {
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([is_scan_flop $inst] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                if {$inverted} {
                    error "eco_hookup: the shift path into [$inst getName] is inverted"
                }
                return [list $inst $iterm]
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return {}
}

proc trace_chains {count} {
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set order {}
        while {1} {
            set next [chain_successor $net]
            if {![llength $next]} break
            lassign $next inst iterm
            lappend order [list $inst $iterm]
            set output [expr {[is_scan_flop $inst] ? "QN" : "Q"}]
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL" || [llength $order] > 100000} {
                error "eco_hookup: scan chain $chain ends at [$inst getName]"
            }
        }
        lappend chains $order
    }
    return $chains
}

# the chain list in the format of the stitching at placement
proc chain_lines {chains} {
    set lines {}
    set latches 0
    set index 0
    foreach order $chains {
        set flops [lmap entry $order {expr {[is_scan_flop [lindex $entry 0]] ? [lindex $entry 0] : [continue]}}]
        incr latches [expr {[llength $order] - [llength $flops]}]
        set domains [lsort -unique [lmap inst $flops {lindex [clock_of $inst] 0}]]
        set changes 0
        set previous {}
        foreach inst $flops {
            lassign [clock_of $inst] port gate
            set branch [expr {$gate eq "none" ? $port : $gate}]
            if {$previous ne "" && $branch ne $previous} {
                incr changes
            }
            set previous $branch
        }
        lappend lines [format "chain %d: %d flops, clocks %s, %d changes of clock gate, first %s, last %s" \
            $index [llength $flops] $domains $changes [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
    lappend lines "lockup latches: $latches"
    return $lines
}

set chain_count $::env(SCAN_CHAINS)
set chains [trace_chains $chain_count]
set start_lines [chain_lines $chains]
set handle [open $::env(ECO_START_CHAINS)]
set listed [split [string trim [read $handle]] \n]
close $handle
if {$start_lines ne $listed} {
    set report [open $stage_dir/start_chains.txt w]
    puts $report [join $start_lines \n]
    close $report
    error "eco_hookup: the chains traced in the start database differ from $::env(ECO_START_CHAINS), see $stage_dir/start_chains.txt"
}

# metal only: each new register takes a spare flop, which is already in its tree and chain
if {$metal_only} {
    source flow/eco_spare_flops.tcl
    exit
}

# Each new flop goes between two consecutive flops of its own clock, where it adds the least wire. Only the
# shortest chains are candidates, so that the chains stay within one flop of each other and the shift time does
# not grow. Among those places, the fewest added changes of clock branch come first, since each is a shift path
# across branches of the tree. The scan enable is that of the flop before it.
proc flop_count {order} {
    llength [lmap entry $order {expr {[is_scan_flop [lindex $entry 0]] ? 1 : [continue]}}]
}

foreach hookup $hookups {
    set inst [dict get $hookup inst]
    lassign [clock_of $inst] port gate
    lassign [center $inst] x y
    set lengths [lmap order $chains {flop_count $order}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best {}
    set chain 0
    foreach order $chains length $lengths {
        if {$length > $shortest} {
            incr chain
            continue
        }
        for {set index 1} {$index < [llength $order]} {incr index} {
            lassign [lindex $order [expr {$index - 1}]] before
            lassign [lindex $order $index] after after_pin
            if {![is_scan_flop $before] || ![is_scan_flop $after]} continue
            lassign [clock_of $before] before_port before_gate
            lassign [clock_of $after] after_port after_gate
            if {$before_port ne $port || $after_port ne $port} continue
            set changes [expr {($before_gate ne $gate) + ($after_gate ne $gate) - ($before_gate ne $after_gate)}]
            lassign [center $before] before_x before_y
            lassign [center $after] after_x after_y
            set added [expr {abs($x - $before_x) + abs($y - $before_y) + abs($x - $after_x) + abs($y - $after_y) \
                - abs($after_x - $before_x) - abs($after_y - $before_y)}]
            if {![llength $best] || $changes < [lindex $best 5]
                || ($changes == [lindex $best 5] && $added < [lindex $best 0])} {
                set best [list $added $chain $before $after $after_pin $changes]
            }
        }
        incr chain
    }
    if {![llength $best]} {
        error "eco_hookup: no two consecutive flops of the clock of [$inst getName] in a chain of $shortest flops"
    }
    lassign $best added chain before after after_pin changes
    set shift_net [$after_pin getNet]
    $after_pin disconnect
    note_net $shift_net
    [$inst findITerm SI] connect $shift_net
    set output [[$inst findITerm QN] getNet]
    $after_pin connect $output
    note_net $output
    set enable [[$before findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    note_net $enable
    set chains [trace_chains $chain_count]
    lappend stitched [dict merge $hookup [dict create chain $chain before $before after $after added $added \
        changes $changes]]
}

set chain_report [open $stage_dir/scan_chains.txt w]
puts $chain_report [join [chain_lines $chains] \n]
close $chain_report

# lists and report
proc write_list {file names} {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

write_list $stage_dir/changed_nets.txt [lsort [dict keys $touched]]
write_list $stage_dir/new_clock_sinks.txt [lsort [lmap hookup $stitched {[dict get $hookup inst] getName}]]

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
puts $report "Leaves left out because a flop of theirs ends a path within $late_guard ps of a bound"
dict for {leaf end} $bound_leaves {
    puts $report "  $leaf, for example $end"
}
foreach hookup $stitched {
    set leaf [dict get $hookup leaf]
    puts $report ""
    puts $report "register [[dict get $hookup inst] getName]"
    puts $report [format "  clock leaf %s, driven by %s with %d clock sinks, nearest pin %.1f um from the flop's first place" \
        [[dict get $leaf net] getName] [[dict get $leaf driver] getName] [dict get $leaf sinks] \
        [expr {[dict get $hookup distance] / double($dbu)}]]
    puts $report "  leaf arrival ([join $corners /], ps): [join [lmap value [dict get $leaf arrivals] {format %.1f $value}] /]"
    puts $report [format "  estimated delay of the new clock wire: %.1f ps" [dict get $hookup branch]]
    foreach path [dict get $hookup paths] {
        lassign $path kind other times limits
        puts $report [format "  %s %s, arrival %s, bound %s" [expr {$kind eq "launch" ? "launched from" : "captured by"}] \
            [$other getName] [join [lmap value $times {format %.1f $value}] /] [join [lmap value $limits {format %.1f $value}] /]]
    }
    puts $report [format "  smallest clock margin over the paths: %.1f ps" [dict get $hookup score]]
    puts $report "  candidate leaves: arrival, distance, wire delay and score"
    puts $report [join [dict get $hookup table] \n]
    puts $report [format "  scan chain %d, between %s and %s, %d added changes of clock branch" [dict get $hookup chain] \
        [[dict get $hookup before] getName] [[dict get $hookup after] getName] [dict get $hookup changes]]
}
close $report

save_stage
