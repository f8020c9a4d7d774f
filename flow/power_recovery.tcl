source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source scripts/timing_summary.tcl

foreach name {RECOVERY_ACTIVITY RECOVERY_ACTIVITY_SCOPE RECOVERY_SETUP_GUARD RECOVERY_REROUTE_MARGIN ECO_HOLD_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "recover: $name is not set"
    }
}
if {![file readable $::env(RECOVERY_ACTIVITY)]} {
    error "recover: no activity file $::env(RECOVERY_ACTIVITY)"
}
set typical [sta::find_scene typical]
if {$typical eq "NULL"} {
    error "recover: no typical corner among $::env(STAGE_CORNERS)"
}
set guard $::env(RECOVERY_SETUP_GUARD)
set reroute_margin $::env(RECOVERY_REROUTE_MARGIN)
set margin $::env(ECO_HOLD_MARGIN)

# parasitics of the routed wires, the same for every corner since the kit has one set of rules
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(STAGE_CORNERS) {
        read_spef -corner $corner $spef
    }
}

extract_routed $stage_dir/routed.spef

# port budgets against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# workload activity
# The VCD comes from the bench's workload run on this layout's netlist, with each one-bit net also declared as every
# cell pin on it. Every signal pin must take its activity from it, since the timer would otherwise assume one, but
# for the pins on a port's net: the ports' buses are dumped as vectors, and their buffers are kept from every repair.
# The timer takes the clock network's activity from the clocks.
read_vcd -scope $::env(RECOVERY_ACTIVITY_SCOPE) $::env(RECOVERY_ACTIVITY)
set port_nets [dict create]
foreach port [get_ports *] {
    dict set port_nets [get_full_name $port] 1
}
set annotated 0
set on_ports 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lassign [get_property $pin activity] density duty origin
    set pin_density([get_full_name $pin]) $density
    if {[dict exists $port_nets [get_full_name [$pin net]]]} {
        incr on_ports
        continue
    }
    if {$origin ni {vcd clock}} {
        lappend missing [get_full_name $pin]
        continue
    }
    incr annotated
}
if {[llength $missing]} {
    error "recover: [llength $missing] pins have no activity in $::env(RECOVERY_ACTIVITY), such as [lindex $missing 0]"
}
puts "recover: workload activity on $annotated pins, none taken on the $on_ports pins of port nets"

proc design_power {file} {
    report_power -scene typical -digits 4 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set groups {}
    foreach group {Sequential Combinational Clock} {
        if {![regexp -line "^$group +\\S+ +\\S+ +\\S+ +(\\S+)" $text -> total]} {
            error "recover: no $group row in $file"
        }
        dict set groups $group $total
    }
    return $groups
}

file mkdir $stage_dir/before
timing_summary $stage_dir/before
set power_before [design_power $stage_dir/before/power.txt]
set scenes_before {}
foreach scene [sta::scenes] {
    lappend scenes_before [$scene name] [list [violations [$scene name] max] [sta::worst_slack_scene $scene min]]
}
set slew_limits_before [sta::max_slew_violation_count]
set capacitance_limits_before [sta::max_capacitance_violation_count]
set slew_floor [sta::max_slew_check_slack]
set load_floor [sta::max_capacitance_check_slack]

# ends under the setup guard with the rerouting margin, or under the hold margin, before any change
proc ends_under {side limit} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_full_name [$path endpoint]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
            dict set ends $end $slack
        }
    }
    return $ends
}

set setup_ends [ends_under max [expr {$guard + $reroute_margin}]]
set hold_ends [ends_under min $margin]

# Port budgets count from the clock arrival at one register of each clock, which the constraints pick. A register
# changes the clock of the others on its clock net through its clock pin load, so registers keep their cells on
# the nets of those reference registers, and on nets that also feed the rest of the tree, where the change would
# move the clock of registers further down.
set fixed_clock_nets {}
if {[info commands at_mean_arrival] ne ""} {
    foreach clock [all_clocks] {
        set found [at_mean_arrival [get_name $clock]]
        set index [lsearch -exact $found -reference_pin]
        if {$index >= 0} {
            lappend fixed_clock_nets [get_full_name [get_nets -of_objects [lindex $found [expr {$index + 1}]]]]
        }
    }
}

proc clock_net_shared {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $::fixed_clock_nets} {
        return 1
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
            if {[llength [get_property $output clocks]]} {
                return 1
            }
        }
    }
    return 0
}

# candidates
# Every standard cell off the clock network may take a smaller cell of its function, in RVT or its own flavour, and
# then its RVT twin. Clock buffers, gates, the lite_clk delay buffers and the SRAM clock-pin buffers all drive a
# clock, which leaves them out.
proc flavour {master} {
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> found
    return $found
}

proc cell_area {master} {
    get_property [lindex [get_lib_cells */$master] 0] area
}

proc smaller_cells {master} {
    set current [lindex [get_lib_cells */$master] 0]
    set area [get_property $current area]
    set found {}
    foreach other [sta::find_equiv_cells $current] {
        set name [get_name $other]
        if {[get_property $other dont_use] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name]} continue
        if {[flavour $name] ni [list R [flavour $master]]} continue
        set other_area [get_property $other area]
        if {$other_area < $area} {
            lappend found [list $other_area [expr {[flavour $name] ne "R"}] $name]
        }
    }
    lmap entry [lsort -real -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}
}

proc rvt_twin {master} {
    if {[flavour $master] eq "R"} {
        return {}
    }
    set twin [regsub {_ASAP7_75t_(SL|L)$} $master _ASAP7_75t_R]
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells] || [get_property [lindex $cells 0] dont_use] || [cell_area $twin] != [cell_area $master]} {
        return {}
    }
    return [list $twin]
}

set candidates {}
set power_start [dict create]
set clock_cells 0
set fixed_registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] || [$inst isDoNotTouch]} continue
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || [get_property $cell is_clock_gate]} continue
    set on_clock 0
    set fixed 0
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
            set on_clock 1
        }
        if {[get_property $pin is_clock]} {
            set fixed [expr {$fixed || [clock_net_shared $pin]}]
        }
    }
    if {$on_clock} {
        incr clock_cells
        continue
    }
    if {$fixed} {
        incr fixed_registers
        continue
    }
    if {![llength [smaller_cells $master]] && ![llength [rvt_twin $master]]} continue
    lappend candidates [$inst getName]
    dict set power_start [$inst getName] [sta::instance_power $cell $typical]
}
puts "recover: [llength $candidates] candidates, $clock_cells clock cells and $fixed_registers registers on shared or\
    reference clock nets left alone"

# Every path through a cell passes its own pins, and every path that its input load can slow passes the drivers of
# its input nets, or the loads of a net that a port drives. The timer carries the worst slew of any input to a
# cell's output, so a slower edge on one input also slows the paths through the other inputs: the outputs of
# every cell on the cell's nets are watched. A register's clock pin load moves the clock of every register on its
# net, so their pins are watched too.
proc watched_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        lappend pins $pin
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        if {[get_property $pin is_clock]} {
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                foreach other [get_pins -of_objects [$load instance]] {
                    if {![get_property $other is_clock]} {
                        lappend pins $other
                    }
                }
            }
            continue
        }
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            lappend pins {*}[get_pins -of_objects $net -filter "direction == input"]
        }
        foreach other [get_pins -of_objects $net] {
            lappend pins {*}[get_pins -of_objects [$other instance] -filter "direction == output"]
        }
    }
    return [lsort -unique $pins]
}

# the cell, the drivers of its input nets and the loads of its outputs, whose power its size and flavour move
proc power_neighbours {cell} {
    set cells [list $cell]
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set side [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
        foreach other [get_pins -of_objects $net -filter "direction == $side"] {
            lappend cells [$other instance]
        }
    }
    return [lsort -unique $cells]
}

proc total_power {cells} {
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [lindex [sta::instance_power $cell $::typical] 3]}]
    }
    return $sum
}

proc timing_kept {pins setup hold limit} {
    foreach pin $pins before_setup $setup before_hold $hold {
        set now [get_property $pin slack_max]
        if {$now < $limit && $now < $before_setup} {
            return setup
        }
        set now [get_property $pin slack_min]
        if {$now < $::margin && $now < $before_hold} {
            return hold
        }
    }
    return ""
}

# A pass takes the cells from the most setup slack down. A change stays only where the setup slack at every watched
# pin stays at the limit or above, hold at the margin or above, each unless it was already below and does not
# fall, no pin comes nearer its slew or load limit than the nearest one was before the stage or the change, and
# the power of the cell and its neighbours at the typical corner falls by more than the pass asks.
set changes [dict create]
set refused [dict create setup 0 hold 0 limits 0 power 0]
set tried 0

proc recovery_pass {choices limit least_gain most_pins} {
    set order {}
    foreach name $::candidates {
        set cell [sta::find_instance $name]
        set worst 1e30
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_clock]} {
                set worst [expr {min($worst, [get_property $pin slack_max])}]
            }
        }
        if {$worst >= $limit} {
            lappend order [list $worst $name]
        }
    }
    set made [dict create]
    foreach entry [lsort -real -decreasing -index 0 $order] {
        set name [lindex $entry 1]
        set cell [sta::find_instance $name]
        set master [get_property $cell ref_name]
        set options [$choices $master]
        if {![llength $options]} continue
        if {$most_pins} {
            set crowded 0
            foreach pin [get_pins -of_objects $cell] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && [llength [get_pins -of_objects $net]] > $most_pins} {
                    set crowded 1
                }
            }
            if {$crowded} continue
        }
        set pins [watched_pins $cell]
        set setup [lmap pin $pins {get_property $pin slack_max}]
        set hold [lmap pin $pins {get_property $pin slack_min}]
        set neighbours [power_neighbours $cell]
        set power [total_power $neighbours]
        set slew_floor [expr {min($::slew_floor, [sta::max_slew_check_slack])}]
        set load_floor [expr {min($::load_floor, [sta::max_capacitance_check_slack])}]
        foreach option [lrange $options 0 5] {
            incr ::tried
            replace_cell $cell $option
            set reason [timing_kept $pins $setup $hold $limit]
            if {$reason eq "" && ([sta::max_slew_check_slack] < $slew_floor - 0.001
                || [sta::max_capacitance_check_slack] < $load_floor - 0.001)} {
                set reason limits
            }
            if {$reason eq "" && [total_power $neighbours] > $power - $least_gain} {
                set reason power
            }
            if {$reason eq ""} {
                dict set made $name [list $master $option]
                if {![dict exists $::changes $name]} {
                    dict set ::changes $name [list $master $option]
                } else {
                    dict set ::changes $name [list [lindex [dict get $::changes $name] 0] $option]
                }
                break
            }
            dict incr ::refused $reason
            replace_cell $cell $master
        }
    }
    puts "recover: $choices pass at [format %.1f $limit] ps, [llength $order] cells with room, [dict size $made] changed"
    return $made
}

# The watched pins miss a slower edge that passes more than one cell before it meets a path, as along a carry
# chain, and they cannot foresee the wires that the router draws again. Every change of a pass on a cell that shares
# a net with a cell of a path that fell under the limit or the hold margin goes back, and in each later round also
# those one cell further up the fan-in of those cells, where slower edges come from, until no such path is left. A
# fall of less than 0.01 ps at an end that was already under the limit or the margin counts as none, since it comes
# from edges many cells away and is far below what the guard covers.
proc path_cells {path depth} {
    set cells {}
    foreach point [$path points] {
        set pin [$point pin]
        if {![$pin is_top_level_port]} {
            lappend cells [$pin instance]
        }
    }
    set reached {}
    foreach cell [lsort -unique $cells] {
        foreach pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach other [get_pins -of_objects $net] {
                lappend reached [$other instance]
            }
        }
    }
    set cells [lsort -unique $reached]
    set front $cells
    for {set level 1} {$level < $depth} {incr level} {
        set next {}
        foreach cell $front {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq "" || [get_property $pin is_clock]} continue
                foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                    lappend next [$driver instance]
                }
            }
        }
        set front [lsort -unique $next]
        set cells [lsort -unique [concat $cells $front]]
    }
    return $cells
}

proc fallen_paths {limit} {
    set paths {}
    foreach {side bound before} [list max $limit $::setup_ends min $::margin $::hold_ends] {
        foreach path [find_timing_paths -path_delay $side -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1] {
            set end [get_full_name [$path endpoint]]
            if {[dict exists $before $end] && [sta::time_sta_ui [$path slack]] > [dict get $before $end] - 0.01} continue
            lappend paths $path
        }
    }
    return $paths
}

proc take_back_round {made_name limit depth} {
    upvar $made_name made
    set paths [fallen_paths $limit]
    set culprits {}
    foreach path $paths {
        lappend culprits {*}[path_cells $path $depth]
    }
    set taken {}
    foreach cell [lsort -unique $culprits] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {![dict exists $made $name]} continue
        lassign [dict get $made $name] from to
        replace_cell $cell $from
        dict unset made $name
        lassign [dict get $::changes $name] original
        if {$original eq $from} {
            dict unset ::changes $name
        } else {
            dict set ::changes $name [list $original $from]
        }
        lappend taken $name $from $to
    }
    puts "recover: [llength $paths] ends under [format %.1f $limit] ps or the hold margin, [expr {[llength $taken] / 3}]\
        changes near them taken back"
    return [list [llength $paths] $taken]
}

proc take_back {made_name limit} {
    upvar $made_name made
    set taken {}
    for {set depth 1} {$depth <= 6} {incr depth} {
        lassign [take_back_round made $limit $depth] fallen round_taken
        if {!$fallen} {
            return $taken
        }
        lappend taken {*}$round_taken
    }
    if {[llength [fallen_paths $limit]]} {
        error "recover: ends stay under [format %.1f $limit] ps or the hold margin after the changes near them went back"
    }
    return $taken
}

# Resized cells take their old cell again until the router's incremental session has begun, so that it sees them
# change, and only they may move. Their nets lose their wires and are routed again.
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc route_again {swaps} {
    set block [ord::get_db_block]
    foreach {name from to} $swaps {
        replace_cell [sta::find_instance $name] $from
    }
    global_route -start_incremental
    foreach {name from to} $swaps {
        replace_cell [sta::find_instance $name] $to
        set moving($name) 1
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {![info exists moving([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set touched [dict create]
    foreach {name from to} $swaps {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    destroy_wires [dict values $touched]
    global_route -end_incremental

    # Detailed routing can stop on a pin without an access point (DRT-1231) on a net that the change did not
    # touch. The wires of the nets that it names are taken out as well and the route is run again.
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    set attempts 0
    set route [list detailed_route -output_drc $::stage_dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top]
    while {[catch $route message]} {
        incr attempts
        if {![string match *DRT-1231* $message] || $attempts > 3} {
            error "recover: detailed route failed: $message"
        }
        set blocked {}
        foreach {match name} [regexp -all -inline {net ([^ ,;:]+)} $message] {
            set net [$block findNet [string trim $name "'\""]]
            if {$net ne "NULL"} {
                lappend blocked $net
            }
        }
        foreach {match instance pin} [regexp -all -inline {([^ ,;:'"]+)/([^ ,;:'"/]+) } $message] {
            set inst [$block findInst $instance]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                lappend blocked [[$inst findITerm $pin] getNet]
            }
        }
        if {![llength $blocked]} {
            error "recover: detailed route stopped on DRT-1231 without a net to route again: $message"
        }
        puts "recover: routing [llength $blocked] more nets again after DRT-1231"
        destroy_wires $blocked
    }
    set markers [detailed_route_num_drvs]
    if {$markers} {
        error "recover: $markers detailed route violations left, see $::stage_dir/drc.rpt"
    }
    return [dict size $touched]
}

# resizing first, on the wires as routed, with the rerouting margin on top of the guard
# A resize routes every net of the cell again. One that saves less than 0.05 uW is left out, and so is one on a net
# of more than eight pins, since the new wire of such a net moves the timing of many paths at once, the port
# paths through the scan control buffer trees among them.
set resized [recovery_pass smaller_cells [expr {$guard + $reroute_margin}] 0.05e-6 8]
set taken_resized [take_back resized [expr {$guard + $reroute_margin}]]
set swaps {}
dict for {name swap} $resized {
    lappend swaps $name {*}$swap
}
remove_fillers
set nets_routed [route_again $swaps]
extract_routed $stage_dir/resized.spef

# Resized cells near a path that the new wires took under the guard or the hold margin go back to their old cell,
# those further up its fan-in at each later attempt, and their nets are routed again.
for {set depth 1} {$depth <= 6} {incr depth} {
    lassign [take_back_round resized $guard $depth] fallen taken
    if {!$fallen} break
    if {![llength $taken]} continue
    lappend taken_resized {*}$taken
    set undo {}
    foreach {name from to} $taken {
        lappend undo $name $to $from
    }
    incr nets_routed [route_again $undo]
    extract_routed $stage_dir/resized.spef
}

# RVT twins keep the footprint and pins, so they need no routing and are timed on the wires as they stand.
set twinned [recovery_pass rvt_twin $guard 0.0 0]
set taken_twinned [take_back twinned $guard]

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} {
    error "recover: $antennas antenna violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

# timing and power on the wires as now routed
extract_routed $stage_dir/$::env(DESIGN).spef
timing_summary $stage_dir
set power_after [design_power $stage_dir/power.txt]
set slew_limits [sta::max_slew_violation_count]
set capacitance_limits [sta::max_capacitance_violation_count]

set failures {}
foreach scene [sta::scenes] {
    lassign [dict get $scenes_before [$scene name]] failing_before hold_before
    set failing_after [violations [$scene name] max]
    set hold_after [sta::worst_slack_scene $scene min]
    if {$failing_after > $failing_before} {
        lappend failures "setup at [$scene name] fails at $failing_after ends, $failing_before before"
    }
    set hold_floor [expr {min($hold_before, [sta::time_ui_sta $margin])}]
    if {$hold_after < $hold_floor} {
        lappend failures "hold at [$scene name] from [sta::time_sta_ui $hold_before] to [sta::time_sta_ui $hold_after] ps"
    }
}
if {$slew_limits > $slew_limits_before || $capacitance_limits > $capacitance_limits_before} {
    lappend failures "slew and load limits broken at $slew_limits and $capacitance_limits pins,\
        $slew_limits_before and $capacitance_limits_before before"
}
set fallen [llength [fallen_paths $guard]]
if {$fallen} {
    lappend failures "$fallen ends under the setup guard or the hold margin"
}

# record: each changed cell with its activity and its power at the typical corner before and after, and sums by kind
set period [get_property [get_clocks $::env(CLOCK_PORT)] period]
set time_unit [sta::unit_scale time]
set flavour_names {L LVT R RVT SL SLVT}
set kinds {}
set table [open $stage_dir/recovered_cells.txt w]
puts $table "Cells changed by the power recovery, with the workload's toggle rate on their busiest output (transitions per"
puts $table "$::env(CLOCK_PORT) cycle) and their power at the typical corner in uW, internal, switching, leakage and total."
puts $table ""
puts $table [format "%-48s %-22s %-22s %-22s %7s %33s %33s" instance before after kind toggles "power before" "power after"]
dict for {name swap} $changes {
    lassign $swap from to
    set cell [sta::find_instance $name]
    set parts {}
    if {[flavour $from] ne [flavour $to]} {
        lappend parts "[dict get $flavour_names [flavour $from]] to [dict get $flavour_names [flavour $to]]"
    }
    if {[cell_area $from] != [cell_area $to]} {
        lappend parts downsized
    }
    set kind [join $parts ", "]
    set toggles 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[info exists pin_density([get_full_name $pin])]} {
            set toggles [expr {max($toggles, $pin_density([get_full_name $pin]) * $period * $time_unit)}]
        }
    }
    set before [lmap value [dict get $power_start $name] {expr {$value * 1e6}}]
    set after [lmap value [sta::instance_power $cell $typical] {expr {$value * 1e6}}]
    puts $table [format "%-48s %-22s %-22s %-22s %7.3f %8.4f %8.4f %7.4f %8.4f %8.4f %8.4f %7.4f %8.4f" \
        $name $from $to $kind $toggles {*}$before {*}$after]
    if {![dict exists $kinds $kind]} {
        dict set kinds $kind {0 0.0 0.0}
    }
    lassign [dict get $kinds $kind] count sum_before sum_after
    dict set kinds $kind [list [incr count] [expr {$sum_before + [lindex $before 3]}] [expr {$sum_after + [lindex $after 3]}]]
}
close $table

set summary [open $stage_dir/recovery.txt w]
puts $summary [format "setup guard %s ps, with %s ps more at a resize, hold margin %s ps" $guard $reroute_margin $margin]
puts $summary "activity from $::env(RECOVERY_ACTIVITY)"
puts $summary [format "candidates %d, trials %d, refused for setup %d, hold %d, limits %d, power %d" \
    [llength $candidates] $tried [dict get $refused setup] [dict get $refused hold] [dict get $refused limits] \
    [dict get $refused power]]
puts $summary [format "left alone: %d clock cells, %d registers on shared or reference clock nets" \
    $clock_cells $fixed_registers]
puts $summary [format "resized %d, taken back %d, nets routed again %d" \
    [expr {[dict size $resized] + [llength $taken_resized] / 3}] [expr {[llength $taken_resized] / 3}] $nets_routed]
puts $summary [format "RVT twins %d, taken back %d" \
    [expr {[dict size $twinned] + [llength $taken_twinned] / 3}] [expr {[llength $taken_twinned] / 3}]]
puts $summary [format "cells changed %d, detailed route violations 0, antenna violations %d" [dict size $changes] $antennas]
puts $summary ""
puts $summary "power of the changed cells at the typical corner on the workload (uW)"
puts $summary [format "%-26s %7s %10s %10s %10s" kind cells before after saved]
set totals {0 0.0 0.0}
foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] count before after
    puts $summary [format "%-26s %7d %10.2f %10.2f %10.2f" $kind $count $before $after [expr {$before - $after}]]
    set totals [lmap total $totals value [list $count $before $after] {expr {$total + $value}}]
}
lassign $totals count before after
puts $summary [format "%-26s %7d %10.2f %10.2f %10.2f" "all changed cells" $count $before $after [expr {$before - $after}]]
puts $summary ""
puts $summary "standard-cell power of the design at the typical corner on the workload (mW)"
puts $summary [format "%-26s %10s %10s %10s" group before after saved]
set sums {0.0 0.0}
foreach group {Clock Sequential Combinational} {
    set before [expr {[dict get $power_before $group] * 1e3}]
    set after [expr {[dict get $power_after $group] * 1e3}]
    puts $summary [format "%-26s %10.3f %10.3f %10.3f" [string tolower $group] $before $after [expr {$before - $after}]]
    set sums [list [expr {[lindex $sums 0] + $before}] [expr {[lindex $sums 1] + $after}]]
}
lassign $sums before after
puts $summary [format "%-26s %10.3f %10.3f %10.3f" "standard cells" $before $after [expr {$before - $after}]]
puts $summary ""
foreach {name dir} [list before $stage_dir/before after $stage_dir] {
    set file [open $dir/timing.txt]
    puts $summary "$name the recovery"
    puts $summary [string trim [read $file]]
    close $file
}
close $summary

if {[llength $failures]} {
    error "recover: [join $failures {; }]"
}
