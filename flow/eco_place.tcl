source flow/setup.tcl

proc read_list {file} {
    set handle [open $file]
    set names [lsearch -all -inline -not -regexp [split [string trim [read $handle]] \n] {^(#|$)}]
    close $handle
    return $names
}

proc write_list {file names} {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

set patch_dir $::env(ECO_PATCH_DIR)
set hookup_dir $::env(ECO_HOOKUP_DIR)

# metal only: no cell moves and the fillers stay, so the stage gathers the lists and the report
if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) ne ""} {
    source flow/eco_spare_place.tcl
    exit
}
set new_cells [dict create]
foreach name [read_list $patch_dir/new_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_place: new cell $name is not in the database"
    }
    dict set new_cells $name $inst
}

# Fillers are taken out, and put back under their own names wherever no new cell has landed.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        lappend fillers [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] [$inst getPlacementStatus] \
            [$inst getSourceType]]
    }
}
remove_fillers

# Every start cell is locked while the new cells are legalized near their first places.
set first_places [dict create]
dict for {name inst} $new_cells {
    dict set first_places $name [$inst getLocation]
}

# held wiring
# Only the changed nets are routed again, so a new cell must not land under a wire of another net on a layer that
# its pins or obstructions use. Those wires, with their layer's spacing around them, become placement blockages
# for the legalizer, within reach of the new cells.
set cell_layers [dict create]
dict for {name inst} $new_cells {
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            dict set cell_layers [$layer getName] $layer
        }
    }
}

set reach [expr {20 * $dbu}]
set windows {}
dict for {name inst} $new_cells {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

proc in_window {x_min y_min x_max y_max} {
    foreach window $::windows {
        lassign $window left bottom right top
        if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
            return 1
        }
    }
    return 0
}

set rerouted [dict create]
foreach name [concat [read_list $patch_dir/changed_nets.txt] [read_list $hookup_dir/changed_nets.txt]] {
    dict set rerouted $name 1
}
set blockages {}
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend pins [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]
    }
    if {[llength $pins]} {
        set xs [lmap pin $pins {lindex $pin 0}]
        set ys [lmap pin $pins {lindex $pin 1}]
        set detour [expr {5 * $dbu}]
        if {![in_window [expr {[tcl::mathfunc::min {*}$xs] - $detour}] [expr {[tcl::mathfunc::min {*}$ys] - $detour}] \
                [expr {[tcl::mathfunc::max {*}$xs] + $detour}] [expr {[tcl::mathfunc::max {*}$ys] + $detour}]]} continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
            set layers [list [$shape getTechLayer]]
        }
        set spacing -1
        foreach layer $layers {
            if {[dict exists $cell_layers [$layer getName]]} {
                set spacing [expr {max($spacing, [$layer getSpacing])}]
            }
        }
        if {$spacing < 0} continue
        set x_min [expr {[$shape xMin] - $spacing}]
        set y_min [expr {[$shape yMin] - $spacing}]
        set x_max [expr {[$shape xMax] + $spacing}]
        set y_max [expr {[$shape yMax] + $spacing}]
        if {[in_window $x_min $y_min $x_max $y_max]} {
            lappend blockages [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set crossed {}
dict for {name inst} $new_cells {
    set box [$inst getBBox]
    foreach blockage $blockages {
        set other [$blockage getBBox]
        if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
            lappend crossed $name
            break
        }
    }
}
if {[llength $crossed]} {
    error "eco_place: new cells under held wires: $crossed"
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

set moved {}
dict for {name inst} $new_cells {
    lassign [dict get $first_places $name] first_x first_y
    lassign [$inst getLocation] x y
    lappend moved [expr {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu)}]
}

# fillers back
set taken [dict create]
dict for {name inst} $new_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set removed_fillers {}
foreach filler $fillers {
    lassign $filler name master x y orient status source
    set overlap 0
    if {[dict exists $taken $y]} {
        set right [expr {$x + [$master getWidth]}]
        foreach span [dict get $taken $y] {
            lassign $span left_edge right_edge
            if {$x < $right_edge && $right > $left_edge} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        lappend removed_fillers $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    incr restored
}
check_placement

connect_supplies

# lists of the patch, for the routing of the changed nets and the frozen comparison
set changed_nets {}
foreach name [lsort -unique [concat [read_list $patch_dir/changed_nets.txt] [read_list $hookup_dir/changed_nets.txt]]] {
    if {[$block findNet $name] eq "NULL"} {
        error "eco_place: changed net $name is not in the database"
    }
    lappend changed_nets $name
}
write_list $stage_dir/changed_nets.txt $changed_nets
write_list $stage_dir/new_cells.txt [lsort [dict keys $new_cells]]
set dead_gates [read_list $patch_dir/removed_cells.txt]
set removed_fillers [lsort $removed_fillers]
write_list $stage_dir/removed_cells.txt [concat [list "# dead gates"] $dead_gates [list "# fillers"] $removed_fillers]
set removed_nets [read_list $patch_dir/removed_nets.txt]
write_list $stage_dir/removed_nets.txt $removed_nets
set clock_sinks [read_list $hookup_dir/new_clock_sinks.txt]
write_list $stage_dir/new_clock_sinks.txt $clock_sinks
file copy -force $hookup_dir/scan_chains.txt $stage_dir/scan_chains.txt

# report
set masters [dict create]
dict for {name inst} $new_cells {
    dict incr masters [[$inst getMaster] getName]
}
set report [open $stage_dir/patch.txt w]
puts $report "cells added: [dict size $new_cells]"
foreach master [lsort [dict keys $masters]] {
    puts $report [format "  %-28s %d" $master [dict get $masters $master]]
}
puts $report "cells removed: [expr {[llength $dead_gates] + [llength $removed_fillers]}]"
puts $report "  dead gates: [llength $dead_gates]"
puts $report "  fillers under new cells: [llength $removed_fillers] (of [llength $fillers], the rest put back)"
puts $report "nets changed: [llength $changed_nets]"
puts $report "nets removed with the dead gates: [llength $removed_nets]"
puts $report "wire shapes of held nets kept clear of the new cells: [llength $blockages]"
puts $report [format "new cells moved by legalization: %.2f um at most, %.2f um on average" \
    [tcl::mathfunc::max {*}$moved] [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]]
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
