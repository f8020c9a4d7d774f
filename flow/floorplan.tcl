source flow/setup.tcl

# core size from the scan-inserted cell area and the macros
set scan_twin {}
foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set scan_twin $plain $scan
}
set cell_area 0.0
set macro_area 0.0
set row_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> kind flavour] && [dict exists $scan_twin $kind]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin $kind]_$flavour]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^g_row\\?\[(\d+)\\?\]\.u_mac_row\.} [$inst getName] -> row]} {
        dict lappend row_area $row $area
    }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# Widths step by 0.432 um (8 sites) and heights by 2.16 um (8 rows, 45 M4 tracks), so that
# macros on that grid stand on sites and have their M4 pins on tracks.
set step_x 0.432
set step_y 2.16
set side [expr {sqrt($core_area)}]
set core_width [expr {round($side / $step_x) * $step_x}]
set core_height [expr {round($core_area / $core_width / $step_y) * $step_y}]

# After RTL freeze the core keeps the size derived at the freeze, and the check holds its start utilization.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
    lassign $::env(FROZEN_CORE) core_width core_height
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set plan [open $stage_dir/plan.txt w]
puts $plan [format "cell area %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts $plan [format "core %.3f x %.3f um for %s%% start utilization, die %.3f x %.3f um" \
    $core_width $core_height $::env(CORE_UTILIZATION) $die_width $die_height]

# macros, found by the instance paths of their wrappers
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# The kit's SRAMs have every signal pin on their left edge, so R0 faces west and MY faces east.
proc put_macro {inst x y orientation} {
    global step_x step_y plan
    set x [snap $x $step_x]
    set y [snap $y $step_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts $plan [format "%-48s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set center_x [expr {($core_left + $core_right) / 2}]
set center_y [expr {($core_bottom + $core_top) / 2}]
set halo $::env(MACRO_HALO)

# west column: mask banks above the gradient bank, pins facing east toward compressor and scheduler
set column {*u_ram_mask_0*u_ram *u_ram_mask_1*u_ram *u_ram_grad*u_ram}
set column_width 0.0
set column_height 0.0
foreach pattern $column {
    lassign [macro_size [find_macro $pattern]] width height
    set column_width [expr {max($column_width, $width)}]
    set column_height [expr {$column_height + $height + 2 * $halo}]
}
set column_pins_x [expr {$core_left + $::env(PORT_STRIP) + $column_width}]
set top [expr {$center_y + $column_height / 2}]
foreach pattern $column {
    set inst [find_macro $pattern]
    lassign [macro_size $inst] width height
    set y [expr {floor(($top - $halo - $height) / $step_y) * $step_y}]
    put_macro $inst [expr {$column_pins_x - $width}] $y MY
    set top [expr {$y - $halo}]
}

# MAC rows: 0 and 1 north of the operand cluster, 2 and 3 south, any further row in the band of EXTRA_ROW_BAND
set rows [lsort -integer [dict keys $row_area]]
if {[llength $rows] == 0 || [lindex $rows end] != [llength $rows] - 1} {
    error "floorplan: the MAC rows found in the netlist are numbered {$rows}, not 0 upwards"
}
set extra_band $::env(EXTRA_ROW_BAND)
if {$extra_band ni {north south}} {
    error "floorplan: EXTRA_ROW_BAND is $extra_band, not north or south"
}
set band_rows {north {} south {}}
set band_area {north 0.0 south 0.0}
foreach row $rows {
    if {$row < 2} {
        set band north
    } elseif {$row < 4} {
        set band south
    } else {
        set band $extra_band
    }
    dict lappend band_rows $band $row
    dict set band_area $band [expr {[dict get $band_area $band] + [tcl::mathop::+ {*}[dict get $row_area $row]]}]
}

# operand banks: 2 x 2, facing each other across the spine
set spine $::env(SPINE_WIDTH)
set bank_height 0.0
foreach pattern {*u_bank_0*u_ram *u_bank_1*u_ram *u_bank_2*u_ram *u_bank_3*u_ram} {
    set bank_height [expr {max($bank_height, [lindex [macro_size [find_macro $pattern]] 1])}]
}

# The cluster sits where it splits the height left beside it between the two bands in the ratio of
# their rows' cell area, so a band with a third row is taller by half and the cluster moves off center.
set cluster_height [expr {2 * $bank_height + 4 * $halo}]
set band_height [expr {$core_height - $cluster_height}]
set north_share [expr {[dict get $band_area north] / ([dict get $band_area north] + [dict get $band_area south])}]
set split [snap [expr {$core_bottom + (1.0 - $north_share) * $band_height + $cluster_height / 2}] $step_y]

foreach {pattern side row} {
    *u_bank_0*u_ram west north
    *u_bank_1*u_ram east north
    *u_bank_2*u_ram west south
    *u_bank_3*u_ram east south
} {
    set inst [find_macro $pattern]
    lassign [macro_size $inst] width height
    if {$side eq "west"} {
        set x [expr {$center_x - $spine / 2 - $width}]
        set orientation MY
    } else {
        set x [expr {$center_x + $spine / 2}]
        set orientation R0
    }
    if {$row eq "north"} {
        set y [expr {ceil(($split + $halo) / $step_y) * $step_y}]
    } else {
        set y [expr {floor(($split - $halo - $height) / $step_y) * $step_y}]
    }
    put_macro $inst $x $y $orientation
}

# psum bank on the east side, pins facing west toward write-back, egress in the strip behind it
set inst [find_macro *u_ram_psum*u_ram]
lassign [macro_size $inst] width height
put_macro $inst [expr {$core_right - $::env(PORT_STRIP) - $width}] [expr {$center_y - $height / 2}] R0

# MAC row guides: a region for each band, between the pin channels of the SRAM column and of the psum bank.
# Placement holds the rows to them in its first global placement only, which then removes them.
proc macro_edges {pattern} {
    set boxes [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        $inst getBBox
    }]
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}

set channel_reach [expr {round(($halo + $::env(PIN_CHANNEL)) * $dbu)}]
set halo_reach [expr {round($halo * $dbu)}]
set cluster [macro_edges *u_bank_*]
set band_left [expr {[lindex [macro_edges *u_ram_mask_*] 2] + $channel_reach}]
set band_right [expr {[lindex [macro_edges *u_ram_psum*] 0] - $channel_reach}]
set band_box [dict create \
    north [list $band_left [expr {[lindex $cluster 3] + $halo_reach}] $band_right [[$block getCoreArea] yMax]] \
    south [list $band_left [[$block getCoreArea] yMin] $band_right [expr {[lindex $cluster 1] - $halo_reach}]]]

# With ROW_GUIDES = row each row has a stripe of its own across the band, the band's first row nearest the
# operand cluster, and each stripe as tall as the row's share of the band's cell area.
foreach band {north south} {
    set members [dict get $band_rows $band]
    lassign [dict get $band_box $band] x1 y1 x2 y2
    set guides {}
    if {$::env(ROW_GUIDES) eq "row"} {
        set edge [expr {$band eq "north" ? $y1 : $y2}]
        foreach row $members {
            set height [expr {round(($y2 - $y1) * [tcl::mathop::+ {*}[dict get $row_area $row]] / [dict get $band_area $band])}]
            if {$band eq "north"} {
                lappend guides mac_row_$row [list $x1 $edge $x2 [expr {$edge + $height}]] [list $row]
                set edge [expr {$edge + $height}]
            } else {
                lappend guides mac_row_$row [list $x1 [expr {$edge - $height}] $x2 $edge] [list $row]
                set edge [expr {$edge - $height}]
            }
        }
    } else {
        lappend guides mac_rows_$band [list $x1 $y1 $x2 $y2] $members
    }
    foreach {name box rows_in} $guides {
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region $name]
        foreach inst [$block getInsts] {
            if {[regexp {^g_row\\?\[(\d+)\\?\]\.u_mac_row\.} [$inst getName] -> row] && $row in $rows_in} {
                $group addInst $inst
            }
        }
    }
    set width [expr {double($x2 - $x1) / $dbu}]
    set height [expr {double($y2 - $y1) / $dbu}]
    set used [dict get $band_area $band]
    puts $plan [format "band %-5s rows %-6s %7.3f x %7.3f um, %6.1f um2 of row cells in %6.1f um2 (%.0f%%)" \
        $band [join $members ,] $width $height $used [expr {$width * $height}] [expr {100.0 * $used / $width / $height}]]
}
close $plan

# every macro inside the core, on the site and row grid, with its halo clear of the others
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set reach [expr {round(2 * $halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        error "floorplan: $name is off the site and row grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] + $reach && [$next xMin] < [$box xMax] + $reach &&
            [$box yMin] < [$next yMax] + $reach && [$next yMin] < [$box yMax] + $reach} {
            error "floorplan: $name and [$other getName] come closer than their halos"
        }
    }
}

# keep-outs: a halo on every macro and no rows under it
set keep [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $keep $keep $keep $keep
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

# pin channels: a soft blockage along every macro's pin edge keeps room for the SRAM hold buffers
foreach inst $macros {
    set box [$inst getBBox]
    set low_y [expr {double([$box yMin]) / $dbu}]
    set high_y [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "R0"} {
        set edge [expr {double([$box xMin]) / $dbu - $halo}]
        set region [list [expr {$edge - $::env(PIN_CHANNEL)}] $low_y $edge $high_y]
    } else {
        set edge [expr {double([$box xMax]) / $dbu + $halo}]
        set region [list $edge $low_y [expr {$edge + $::env(PIN_CHANNEL)}] $high_y]
    }
    create_blockage -region $region -soft
}

# A grade that replaces another level takes every signal pin from that level's floorplan, at the same layer,
# position and size, so that the chip can take either one in the same place.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne ""} {
    set source [open $::env(PIN_SOURCE_DEF)]
    set text [read $source]
    close $source
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_dbu]} {
        error "floorplan: no units in $::env(PIN_SOURCE_DEF)"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
        error "floorplan: no pins in $::env(PIN_SOURCE_DEF)"
    }
    set number {(-?\d+)}
    set pattern "- (\\S+) \\+ NET \[^;\]*?\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)\\s+\\+ PLACED \\( $number $number \\) N ;"
    set copied 0
    foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $pin_text] {
        set center_x [expr {double($x + ($x1 + $x2) / 2.0) / $source_dbu}]
        set center_y [expr {double($y + ($y1 + $y2) / 2.0) / $source_dbu}]
        set size [list [expr {double($x2 - $x1) / $source_dbu}] [expr {double($y2 - $y1) / $source_dbu}]]
        place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size $size
        incr copied
    }
    set ports [llength [$block getBTerms]]
    if {$copied != $ports} {
        error "floorplan: $copied pins copied from $::env(PIN_SOURCE_DEF) for $ports ports"
    }
    puts "floorplan: $copied pins copied from $::env(PIN_SOURCE_DEF)"
} else {
    # scan ports below the strip that their chain will take
    set strip [expr {$core_width / $::env(SCAN_CHAINS)}]
    set chain_ports {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        set low [expr {$core_left + $chain * $strip}]
        set names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
        set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $low [expr {$low + $strip}]]
        lappend chain_ports {*}$names
    }

    # other pins by edge
    foreach {edge ports} [list \
        left $::env(PINS_WEST) right $::env(PINS_EAST) top $::env(PINS_NORTH) bottom $::env(PINS_SOUTH)] {
        set names {}
        foreach port [get_ports $ports] {
            set name [get_full_name $port]
            if {$name ni $chain_ports} {
                lappend names $name
            }
        }
        set_io_pin_constraint -pin_names $names -region $edge:*
    }
    place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 2
}

save_stage
