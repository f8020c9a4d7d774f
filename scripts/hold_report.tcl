proc hold_buffer_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the leaf buffer that clocks a pin, the clock gate or port whose branch it is on, and the clock port at the root
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set leaf none
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {$leaf eq "none"} {
                set leaf [$bterm getName]
            }
            return [list $leaf [$bterm getName] [$bterm getName]]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        if {$leaf eq "none"} {
            set leaf [$driver getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set root [lindex [clock_branch [$driver findITerm CLK]] 2]
            return [list $leaf [$driver getName] $root]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return [list $leaf none none]
}

proc clock_iterm {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc early_clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {[regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $early
    }
    return {}
}

# the kind of end that a hold path reaches
proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    set name [[$pin liberty_port] name]
    if {[$master isBlock]} {
        return "SRAM input"
    }
    if {([string match SDF* [$master getName]] && $name eq "SI") || ([string match DLL* [$master getName]] && $name eq "D")} {
        return shift
    }
    return functional
}

# Every chain of hold buffers is traced to the pins it drives, and the worst hold path through its last buffer is
# timed in each scene. The slack without the chain is the slack less the chain's cell delays on that path, which
# leaves out the load that the chain takes off its driver.
proc hold_report {dir margin} {
    set block [ord::get_db_block]
    set scenes [lmap scene [sta::scenes] {$scene name}]
    set buffers [hold_buffer_names]

    set chains {}
    foreach name $buffers {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set driver NULL
        foreach candidate [$input_net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver ne "NULL" && [is_hold_buffer $driver]} continue
        set members {}
        set loads {}
        set last $inst
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            lappend members $current
            set output [output_iterm $current]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                lappend loads [$bterm getName]
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                if {[is_hold_buffer $other]} {
                    lappend queue $other
                } else {
                    lappend loads [$other getName]/[[$load getMTerm] getName]
                    set last $current
                }
            }
        }
        lappend chains [list $members $loads $last]
    }

    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach name $buffers {
        set master [[$block findInst $name] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    set detail [open $dir/hold_chains.txt w]
    puts $detail "Hold buffer chains, the worst hold path through each chain's last buffer in each scene (ps)."
    puts $detail "unbuffered: slack less the chain's cell delays on that path"
    puts $detail ""
    array set tally {}
    foreach chain $chains {
        lassign $chain members loads last
        set names [lmap member $members {$member getName}]
        puts $detail "chain [join $names ,] ([llength $members] buffers), loads [join $loads {, }]"

        set unbuffered {}
        set relation none
        set kind "not timed"
        foreach scene $scenes {
            set paths [find_timing_paths -path_delay min -through [get_pins [$last getName]/Y] -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                puts $detail "  $scene: no constrained path"
                continue
            }
            set path [lindex $paths 0]
            set slack [sta::time_sta_ui [$path slack]]
            set buffer_delay 0.0
            set before {}
            foreach point [$path points] {
                set pin [$point pin]
                if {[$pin is_top_level_port]} continue
                set inst_name [get_full_name [$pin instance]]
                if {[lsearch -exact $names $inst_name] >= 0} {
                    if {[get_property $pin direction] eq "input"} {
                        set before [$point arrival]
                    } elseif {$before ne ""} {
                        set buffer_delay [expr {$buffer_delay + [sta::time_sta_ui [expr {[$point arrival] - $before}]]}]
                    }
                }
            }
            set start [$path startpoint]
            set end [$path endpoint]
            set kind [end_kind $end]
            set start_name [get_full_name $start]
            set launch {}
            set start_branch {none none none}
            if {[$start is_top_level_port]} {
                set start_branch [list port [get_full_name $start] [get_full_name $start]]
                set launch 0.0
            } elseif {[set start_inst [$block findInst [get_full_name [$start instance]]]] ne "NULL" \
                && [set start_clock [clock_iterm $start_inst]] ne "NULL"} {
                set start_branch [clock_branch $start_clock]
                set launch [early_clock_arrival [get_pins [$start_inst getName]/[[$start_clock getMTerm] getName]] $scene]
            }
            set capture [sta::time_sta_ui [expr {[$path target_clk_arrival] - [$path target_clk_time]}]]
            set end_branch {none none none}
            set end_inst NULL
            if {![$end is_top_level_port]} {
                set end_inst [$block findInst [get_full_name [$end instance]]]
            }
            if {$end_inst ne "NULL" && [clock_iterm $end_inst] ne "NULL"} {
                set end_branch [clock_branch [clock_iterm $end_inst]]
            }
            if {$launch eq ""} {
                set launch n/a
                set data n/a
            } else {
                set data [format %.1f [expr {[sta::time_sta_ui [$path data_arrival_time]] - $launch}]]
                set launch [format %.1f $launch]
            }
            lappend unbuffered $scene [expr {$slack - $buffer_delay}]
            if {[lindex $start_branch 0] eq "port"} {
                set relation "from a port"
            } elseif {[lindex $start_branch 2] ne [lindex $end_branch 2]} {
                set relation "other clock"
            } elseif {[lindex $start_branch 0] eq [lindex $end_branch 0]} {
                set relation "same leaf"
            } elseif {[lindex $start_branch 1] eq [lindex $end_branch 1]} {
                set relation "same branch, other leaf"
            } else {
                set relation "other branch"
            }
            puts $detail [format "  %-5s slack %7.1f unbuffered %7.1f buffers %6.1f launch %7s capture %7.1f data %7s" \
                $scene $slack [expr {$slack - $buffer_delay}] $buffer_delay $launch $capture $data]
            puts $detail "        from $start_name (leaf [lindex $start_branch 0], branch [lindex $start_branch 1])"
            puts $detail "        to [get_full_name $end] (leaf [lindex $end_branch 0], branch [lindex $end_branch 1])"
        }

        # the first reason that holds, in this order
        array set without $unbuffered
        set fast [expr {[info exists without(fast)] ? $without(fast) : "none"}]
        set slow [expr {[info exists without(slow)] ? $without(slow) : "none"}]
        array unset without
        if {$fast eq "none" && $slow eq "none"} {
            set reason "not timed"
        } elseif {$fast ne "none" && $fast < 0} {
            set reason "miss at FF, $relation"
        } elseif {$slow ne "none" && $slow < 0} {
            set reason "miss at SS only, $relation"
        } elseif {$fast ne "none" && $fast < $margin} {
            set reason "margin at FF"
        } elseif {$slow ne "none" && $slow < $margin} {
            set reason "margin at SS only"
        } else {
            set reason "met without the chain"
        }
        puts $detail "  reason: $reason"
        set key "$kind|$reason"
        if {![info exists tally($key)]} {
            set tally($key) {0 0.0}
        }
        set chain_area 0.0
        foreach member $members {
            set master [$member getMaster]
            set chain_area [expr {$chain_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        lassign $tally($key) count sum
        set tally($key) [list [expr {$count + [llength $members]}] [expr {$sum + $chain_area}]]
    }
    close $detail

    # clock leaves at the two ends of every scan hop
    array set hops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set scan_input [$inst findITerm SI]
        } elseif {[string match DLL* $master]} {
            set scan_input [$inst findITerm D]
        } else {
            continue
        }
        set net [$scan_input getNet]
        set source NULL
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL"} break
            if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                set net [[$driver findITerm A] getNet]
                continue
            }
            set source $driver
            break
        }
        if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} {
            set relation "from a port"
        } else {
            set from [clock_branch [$source findITerm CLK]]
            set to [clock_branch [$inst findITerm CLK]]
            if {[lindex $from 2] ne [lindex $to 2]} {
                set relation "other clock"
            } elseif {[lindex $from 0] eq [lindex $to 0]} {
                set relation "same leaf"
            } elseif {[lindex $from 1] eq [lindex $to 1]} {
                set relation "same branch, other leaf"
            } else {
                set relation "other branch"
            }
        }
        if {[string match DLL* $master]} {
            set relation "$relation, into a lockup latch"
        }
        if {![info exists hops($relation)]} {
            set hops($relation) 0
        }
        incr hops($relation)
    }

    set summary [open $dir/hold_buffers.txt w]
    puts $summary [format "hold buffers: %d, %.2f um2, margin %s ps" [llength $buffers] $area $margin]
    puts $summary ""
    puts $summary [format "%-12s %-44s %8s %10s" "path end" "reason" buffers "area um2"]
    foreach key [lsort [array names tally]] {
        lassign [split $key |] kind reason
        lassign $tally($key) count sum
        puts $summary [format "%-12s %-44s %8d %10.2f" $kind $reason $count $sum]
    }
    puts $summary ""
    puts $summary "scan hops by the clock leaves of their two ends"
    foreach relation [lsort [array names hops]] {
        puts $summary [format "  %-52s %6d" $relation $hops($relation)]
    }
    close $summary
}
