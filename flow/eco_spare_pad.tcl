set reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# free spare buffers of the cluster table, with their tie nets
set table [open $::env(ECO_SPARE_TABLE)]
set buffers {}
foreach line [split [read $table] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set cells [lassign $line cluster region centre_x centre_y clock]
    set tie [$block findNet ${cluster}_low]
    foreach entry $cells {
        lassign [split $entry :] name master
        if {![string match BUF* $master]} continue
        set inst [$block findInst $name]
        if {[[$inst findITerm A] getNet] eq $tie && [[$inst findITerm Y] getNet] eq "NULL"} {
            lappend buffers [list $inst $tie]
        }
    }
}
close $table

# Each pad pin takes as many free spare buffers in reach as its worst miss needs, each between the pin and its net,
# the last one nearest the pin. A miss that the spares in reach cannot mend is listed and stays.
set step [dict create {*}$::env(PAD_DELAY)]
set touched [dict create]
set taken {}
set serial 0
while {[$block findNet eco_hold_net_$serial] ne "NULL"} {
    incr serial
}
foreach pad [lsort [dict keys $need]] {
    set count 1
    dict for {corner miss} [dict get $need $pad] {
        set count [expr {max($count, int(ceil($miss / [dict get $step $corner])))}]
    }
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
    lassign [center $inst] x y
    set near {}
    foreach item $buffers {
        lassign $item buffer tie
        if {[lsearch -exact $taken $buffer] >= 0} continue
        lassign [center $buffer] buffer_x buffer_y
        set far [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$far <= $reach} {
            lappend near [list $far $buffer $tie]
        }
    }
    set near [lrange [lsort -integer -decreasing -index 0 $near] end-[expr {$count - 1}] end]
    set misses [lmap {corner miss} [dict get $need $pad] {format "%s %.1f ps" $corner $miss}]
    if {[llength $near] < $count} {
        puts $report [format "%-60s %2d of %d delay cells from the spare buffers within %s um, short by %s" $pad \
            [llength $near] $count $::env(ECO_SPARE_REACH) [join $misses {, }]]
    } else {
        puts $report [format "%-60s %2d spare buffers, short by %s" $pad $count [join $misses {, }]]
    }

    # The load's own settings are kept while its pin changes net.
    set kept [$inst isDoNotTouch]
    foreach item $near {
        lassign $item far buffer tie
        set net [$iterm getNet]
        set hold_net [odb::dbNet_create $block eco_hold_net_$serial]
        incr serial
        $tie setDoNotTouch 0
        $buffer setDoNotTouch 0
        $inst setDoNotTouch 0
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $hold_net
        $iterm disconnect
        $iterm connect $hold_net
        $inst setDoNotTouch $kept
        $buffer setDoNotTouch 1
        $tie setDoNotTouch 1
        lappend taken $buffer
        foreach changed_net [list $net $hold_net $tie] {
            dict set touched [$changed_net getName] 1
        }
        puts $report [format "  %s, %.1f um from the pin" [$buffer getName] [expr {double($far) / $dbu}]]
    }
}
close $report

if {![dict size $touched]} {
    exit
}

# the touched nets lose their wires and are routed again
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
extend_list $::env(PAD_NEW_CELLS) $stage_dir/new_cells.txt {}
extend_list $::env(PAD_REMOVED_CELLS) $stage_dir/removed_cells.txt {}
extend_list $::env(PAD_CLOCK_SINKS) $stage_dir/new_clock_sinks.txt {}
extend_list $::env(PAD_REMOVED_NETS) $stage_dir/removed_nets.txt {}
extend_list [file dirname $::env(PAD_CHANGED_NETS)]/used_spares.txt $stage_dir/used_spares.txt \
    [lsort [lmap buffer $taken {$buffer getName}]]
