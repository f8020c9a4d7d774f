source flow/setup.tcl

# Every net that gains or loses a pin is noted, for the router of the changed nets.
set touched [dict create]
set created_cells {}

proc note_net {net} {
    dict set ::touched [$net getName] 1
}

proc eco_target {reference} {
    lassign $reference kind name pin
    switch $kind {
        net - new {
            set net [$::block findNet $name]
        }
        bterm {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco_patch: no port $name"
            }
            set net [$bterm getNet]
        }
        iterm {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_patch: no instance $name"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        default {
            error "eco_patch: unknown reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco_patch: no net for $reference"
    }
    return $net
}

proc eco_create_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco_patch: net $name already exists"
    }
    note_net [odb::dbNet_create $::block $name]
}

proc eco_create_cell {name master pins} {
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco_patch: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} {
        error "eco_patch: cannot create $name"
    }
    foreach {pin reference} $pins {
        set net [eco_target $reference]
        [$inst findITerm $pin] connect $net
        note_net $net
    }
    lappend ::created_cells $inst
}

proc eco_rewire {name pin reference} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend ::loosened $old
    note_net $old
    set net [eco_target $reference]
    $iterm connect $net
    note_net $net
}

# metal only: the gates and registers of the edit are bound to spares once it has run
proc eco_spare_cell {name type pins} {
    lappend ::spare_cells [list $name $type $pins]
}

proc eco_spare_register {name type pins} {
    lappend ::spare_registers [list $name $type $pins]
}

set spare_cells {}
set spare_registers {}
set loosened {}
source $::env(ECO_EDIT)

if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) ne ""} {
    source flow/eco_spares.tcl
    exit
}

# dead gates
# A gate goes when none of its outputs has a load left, and its inputs are then looked at in turn. Taps,
# fillers, registers, clock gates, cells kept from repair and every cell on a clock net stay, whatever they drive.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal] && [has_loads $net]} {
            return 0
        }
    }
    return 1
}

set removed_cells {}
set removed_nets {}
set pending $loosened
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[has_loads $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![removable $driver]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $other
        } else {
            lappend inputs $other
        }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    foreach other $outputs {
        if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
            lappend removed_nets [$other getName]
            dict unset touched [$other getName]
            odb::dbNet_destroy $other
        }
    }
    foreach other $inputs {
        note_net $other
        lappend pending $other
    }
}

# first places of the new cells
# Each new cell starts at the mean of the drivers of its inputs and the loads of its outputs, new cells at their
# current estimate, so that a chain of new gates spreads between its ends. The placement stage legalizes them.
proc pin_neighbours {inst} {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set reading [$iterm isInputSignal]
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isOutputSignal] == $reading} {
                lappend neighbours $other
            }
        }
        foreach bterm [$net getBTerms] {
            if {([$bterm getIoType] eq "INPUT") == $reading} {
                lappend neighbours $bterm
            }
        }
    }
    return $neighbours
}

set core [$block getCoreArea]
set estimate [dict create]
foreach inst $created_cells {
    dict set estimate $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 50} {incr round} {
    foreach inst $created_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach neighbour [pin_neighbours $inst] {
            if {[string match *dbBTerm* $neighbour]} {
                set box [$neighbour getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[dict exists $estimate [$neighbour getInst]]} {
                lassign [dict get $estimate [$neighbour getInst]] x y
            } else {
                lassign [$neighbour getAvgXY] found x y
                if {!$found} {
                    lassign [[$neighbour getInst] getLocation] x y
                }
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} {
            dict set estimate $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $created_cells {
    lassign [dict get $estimate $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# lists for the later stages and for the routing of the changed nets
proc write_list {file names} {
    set handle [open $file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

write_list $stage_dir/new_cells.txt [lsort [lmap inst $created_cells {$inst getName}]]
write_list $stage_dir/removed_cells.txt [lsort $removed_cells]
write_list $stage_dir/removed_nets.txt [lsort $removed_nets]
write_list $stage_dir/changed_nets.txt [lsort [dict keys $touched]]
write_list $stage_dir/changed_registers.txt [lsort $eco_changed_registers]
write_list $stage_dir/new_registers.txt [lsort [lmap {name clock} $eco_register_clocks {list $name $clock}]]

save_stage
