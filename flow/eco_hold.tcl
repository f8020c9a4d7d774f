source flow/setup.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source scripts/timing_summary.tcl
source scripts/hold_report.tcl

# parasitics of the routed wires, the same for both corners since the kit has one set of rules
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

file mkdir $stage_dir/before
timing_summary $stage_dir/before
hold_report $stage_dir/before $::env(ECO_HOLD_MARGIN)
set buffers_before [llength [hold_buffer_names]]

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# hold repair on extracted wires
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves {*}$::env(HOLD_REPAIR_ARGS)

# Every cell that the repair left alone is locked around the legalizer, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# The wires of every net on a new or resized cell are taken out, so that the router draws them again.
proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
destroy_wires [dict values $touched]
global_route -end_incremental

# Detailed routing can stop on a pin without an access point (DRT-1231) on a net that the repair did not
# touch. The wires of the nets that it names are taken out as well and the route is run again.
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set attempts 0
while {[catch {detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top} message]} {
    incr attempts
    if {![string match *DRT-1231* $message] || $attempts > 3} {
        error "eco: detailed route failed: $message"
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
        error "eco: detailed route stopped on DRT-1231 without a net to route again: $message"
    }
    puts "eco: routing [llength $blocked] more nets again after DRT-1231"
    destroy_wires $blocked
}
set markers [detailed_route_num_drvs]

set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} {
    error "eco: $antennas antenna violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

# reports on the wires as now routed
extract_routed $stage_dir/$::env(DESIGN).spef
timing_summary $stage_dir
hold_report $stage_dir $::env(ECO_HOLD_MARGIN)
report_cell_usage -verbose > $stage_dir/cells.txt
report_design_area > $stage_dir/area.txt

set summary [open $stage_dir/eco.txt w]
puts $summary [format "hold buffers: %d before, %d after, %d cells new or resized, %d nets routed again" \
    $buffers_before [llength [hold_buffer_names]] [llength $changed] [dict size $touched]]
puts $summary "detailed route: $markers violations left"
puts $summary "antenna violations: $antennas"
foreach {name dir} [list before $stage_dir/before after $stage_dir] {
    set file [open $dir/timing.txt]
    puts $summary "$name the repair"
    puts $summary [string trim [read $file]]
    close $file
}
close $summary
