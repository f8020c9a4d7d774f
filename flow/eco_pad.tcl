source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

proc read_list {path} {
    set file [open $path]
    set names {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names [lindex $line 0]
        }
    }
    close $file
    return $names
}

# a list passed on with its own lines kept and the new names added
proc extend_list {from to names} {
    set file [open $from]
    set text [string trimright [read $file]]
    close $file
    set file [open $to w]
    if {$text ne ""} {
        puts $file $text
    }
    foreach name $names {
        puts $file $name
    }
    close $file
}

set changed [dict create]
foreach name [read_list $::env(PAD_CHANGED_NETS)] {
    dict set changed $name 1
}

# a pin on a changed signal net, where a delay cell touches no other net
proc on_changed_net {pin} {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    expr {[dict exists $::changed [$net getName]] && [$net getSigType] eq "SIGNAL"}
}

if {$::env(PAD_STEP) eq "measure"} {
    # extracted parasitics, the same for both corners since the kit has one set of rules
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stage_dir/$::env(DESIGN).spef
    foreach corner $::env(STAGE_CORNERS) {
        read_spef -corner $corner $stage_dir/$::env(DESIGN).spef
    }
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(STAGE_SDC)

    source scripts/timing_summary.tcl
    timing_summary $stage_dir

    # Every end that a changed net reaches, and each input of a new register, is held to the margin. In the
    # functional mode a path between the two clocks is held to the bound that the start level gives the top
    # instead, and every end between the clocks below its bound is measured too.
    set sources {}
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sources [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set ends [dict create]
    if {[llength $sources]} {
        foreach pin [get_fanout -from $sources -endpoints_only] {
            dict set ends [get_full_name $pin] $pin
        }
    }
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    foreach name [read_list $::env(PAD_NEW_CELLS)] {
        if {![dict exists $registers $name]} continue
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {![get_property [get_property $pin liberty_port] is_clock]} {
                dict set ends [get_full_name $pin] $pin
            }
        }
    }

    set bounds [dict create]
    if {$::env(PAD_MODE) eq "func"} {
        foreach {corner from to slack} $::env(ECO_CROSS_CLOCK_HOLD) {
            dict set bounds $corner,$from,$to $slack
            foreach path [find_timing_paths -path_delay min -scenes $corner -from [get_clocks $from] \
                -to [get_clocks $to] -slack_max $slack -group_path_count 100000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                dict set ends [get_full_name $pin] $pin
            }
        }
    }

    set table [open $stage_dir/hold.txt w]
    foreach name [lsort [dict keys $ends]] {
        set pin [dict get $ends $name]
        foreach corner $::env(STAGE_CORNERS) {
            foreach clock [all_clocks] {
                set paths [find_timing_paths -path_delay min -scenes $corner -from $clock -to $pin \
                    -group_path_count 1 -endpoint_path_count 1]
                if {![llength $paths]} continue
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                set from [get_name $clock]
                set to [get_name [get_property $path endpoint_clock]]
                set required $::env(ECO_HOLD_MARGIN)
                if {[dict exists $bounds $corner,$from,$to]} {
                    set required [dict get $bounds $corner,$from,$to]
                }

                # The delay cell goes on the path's last pin that a changed net drives, next to the end.
                # Changed wires near the held clock nets can also delay the capture of a path between the clocks
                # that no changed net is on, and such an end takes its delay cell at its own input, so that the
                # skew bound quoted for the start level still holds. That input's net becomes a changed net.
                set pad none
                set setup none
                if {$slack < $required} {
                    foreach point [lreverse [$path points]] {
                        if {[on_changed_net [$point pin]]} {
                            set pad [get_full_name [$point pin]]
                            break
                        }
                    }
                    if {$pad eq "none" && [dict exists $bounds $corner,$from,$to]} {
                        set pad [get_full_name [[lindex [$path points] end] pin]]
                    }
                    if {$pad ne "none"} {
                        set worst [find_timing_paths -path_delay max -scenes $corner -through [get_pins $pad]]
                        if {[llength $worst]} {
                            set setup [format %.1f [get_property [lindex $worst 0] slack]]
                        }
                    }
                }
                puts $table [list $::env(PAD_MODE) $corner $name $from $to [format %.1f $slack] $required $pad $setup]
            }
        }
    }
    close $table

    # Other ends below the margin cannot be padded without touching their own nets, and are listed for the record.
    set others [open $stage_dir/other_ends.txt w]
    foreach corner $::env(STAGE_CORNERS) {
        foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::env(ECO_HOLD_MARGIN) \
            -group_path_count 100000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            if {![dict exists $ends $name]} {
                puts $others [list $::env(PAD_MODE) $corner $name [format %.1f [get_property $path slack]]]
            }
        }
    }
    close $others
    exit
}

# delay cells in front of each pad pin, as many as the worst miss over modes and corners needs
set need [dict create]
set setup [dict create]
set unpadded {}
foreach path $::env(PAD_TABLES) {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        lassign $line mode corner end from to slack required pad through
        if {$slack >= $required} continue
        if {$pad eq "none"} {
            lappend unpadded $line
            continue
        }
        set miss [expr {$required - $slack}]
        if {![dict exists $need $pad $corner] || [dict get $need $pad $corner] < $miss} {
            dict set need $pad $corner $miss
        }
        if {$through ne "none" && (![dict exists $setup $pad] || [dict get $setup $pad] > $through)} {
            dict set setup $pad $through
        }
    }
    close $file
}

set report [open $stage_dir/pad.txt w]
foreach line $unpadded {
    puts $report "no changed net on the path: $line"
}
if {![dict size $need]} {
    puts $report "every end meets its hold target"
    close $report
    exit
}

# metal only: the delay cells are free spare buffers in reach of each pad pin, and no cell is added
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) ne ""} {
    source flow/eco_spare_pad.tcl
    exit
}

set step [dict create {*}$::env(PAD_DELAY)]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set touched [dict create]
foreach pad [lsort [dict keys $need]] {
    set count 1
    dict for {corner miss} [dict get $need $pad] {
        set count [expr {max($count, int(ceil($miss / [dict get $step $corner])))}]
    }

    # Setup through the pin must stay met with the late delay of every cell added.
    if {[dict exists $setup $pad]} {
        set room [expr {int(floor([dict get $setup $pad] / (1.05 * [dict get $step slow])))}]
        if {$room < $count} {
            puts $report "setup through $pad leaves room for $room of $count delay cells"
            set count $room
        }
    }
    if {$count < 1} continue

    set pin [get_pins $pad]
    set inst [$block findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict set touched [[$iterm getNet] getName] 1
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::env(PAD_BUFFER) -load_pins $pin -location $location \
            -buffer_name eco_hold -net_name eco_hold_net
        dict set touched [[$iterm getNet] getName] 1
    }
    set misses [lmap {corner miss} [dict get $need $pad] {format "%s %.1f ps" $corner $miss}]
    puts $report [format "%-60s %2d delay cells, short by %s" $pad $count [join $misses {, }]]
}
close $report

set new {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new $inst
    }
}

# Filler cells near the new cells make room and come back wherever the new cells leave them free. Every other
# cell is locked around the legalizer, so that only the new cells move.
set reach [expr {10 * $dbu}]
set fillers {}
set windows {}
foreach inst $new {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set removed {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set free 1
    foreach inst $new {
        set box [$inst getBBox]
        if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
            set free 0
            break
        }
    }
    if {!$free} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
check_placement
connect_supplies

# the nets of the pad pins lose their wires and are routed again with the new ones
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $stage_dir/padded.def
set route [open $stage_dir/route_nets.txt w]
puts $route [join [lsort [dict keys $touched]] \n]
close $route
set created {}
foreach name [lsort [dict keys $touched]] {
    if {![dict exists $changed $name]} {
        lappend created $name
    }
}
extend_list $::env(PAD_CHANGED_NETS) $stage_dir/changed_nets.txt $created
extend_list $::env(PAD_NEW_CELLS) $stage_dir/new_cells.txt [lsort [lmap inst $new {$inst getName}]]
extend_list $::env(PAD_REMOVED_CELLS) $stage_dir/removed_cells.txt [lsort $removed]
extend_list $::env(PAD_CLOCK_SINKS) $stage_dir/new_clock_sinks.txt {}
extend_list $::env(PAD_REMOVED_NETS) $stage_dir/removed_nets.txt {}
