source flow/setup.tcl

# cell area with scan flops in place of plain ones, by region of the floorplan
set scan_twin {}
foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set scan_twin $plain $scan
}

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set region_units {
    west {u_mask_compress u_scheduler u_grad_feed u_ingress u_ctrl u_axil_regs}
    spine {u_crossbar u_operand_banks}
    east {u_writeback u_egress}
}
set unit_region {}
dict for {region units} $region_units {
    foreach unit $units {
        dict set unit_region $unit $region
    }
}

set cell_area 0.0
set macro_area 0.0
set region_area {west 0.0 spine 0.0 east 0.0 other 0.0}
set row_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> kind flavour] && [dict exists $scan_twin $kind]} {
        set area [master_area [[ord::get_db] findMaster [dict get $scan_twin $kind]_$flavour]]
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^g_row\\?\[(\d+)\\?\]\.u_mac_row\.} $name -> row]} {
        if {![dict exists $row_area $row]} {
            dict set row_area $row 0.0
        }
        dict set row_area $row [expr {[dict get $row_area $row] + $area}]
        continue
    }
    set region other
    if {[dict exists $unit_region [lindex [split $name .] 0]]} {
        set region [dict get $unit_region [lindex [split $name .] 0]]
    }
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}

# outline at the starting utilization, on steps of 0.432 um (8 sites) and 2.16 um (8 rows, 45 M4 tracks),
# so that macros on that grid stand on sites and have their M4 pins on tracks
set step_x 0.432
set step_y 2.16
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set derived_width [expr {round(sqrt($core_area) / $step_x) * $step_x}]
set derived_height [expr {round($core_area / $derived_width / $step_y) * $step_y}]

# The outline is derived once, at the first floorplan, and then fixed in the settings.
if {$::env(FROZEN_CORE) ne ""} {
    lassign $::env(FROZEN_CORE) core_width core_height
} else {
    set core_width $derived_width
    set core_height $derived_height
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
puts $plan [format "derived core %.3f x %.3f um at %s%%" $derived_width $derived_height $::env(CORE_UTILIZATION)]
puts $plan [format "core %.3f x %.3f um, start utilization %.2f%%, die %.3f x %.3f um (%.1f um2)" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}]]
dict for {region area} $region_area {
    puts $plan [format "region %-6s %7.1f um2" $region $area]
}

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
    global dbu
    set master [$inst getMaster]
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
set center_y [expr {($core_bottom + $core_top) / 2}]
set halo $::env(MACRO_HALO)
set channel $::env(PIN_CHANNEL)
set fill $::env(REGION_FILL)

set column {*u_ram_mask_0*u_ram *u_ram_mask_1*u_ram *u_ram_grad*u_ram}
set banks {*u_bank_0*u_ram *u_bank_1*u_ram *u_bank_2*u_ram *u_bank_3*u_ram}
set psum [find_macro *u_ram_psum*u_ram]
lassign [macro_size $psum] psum_width psum_height
set column_width 0.0
set column_height 0.0
foreach pattern $column {
    lassign [macro_size [find_macro $pattern]] width height
    set column_width [expr {max($column_width, $width)}]
    set column_height [expr {$column_height + $height + 2 * $halo}]
}
set bank_width 0.0
set bank_height 0.0
foreach pattern $banks {
    lassign [macro_size [find_macro $pattern]] width height
    set bank_width [expr {max($bank_width, $width)}]
    set bank_height [expr {max($bank_height, $height)}]
}
set cluster_height [expr {2 * $bank_height + 4 * $halo}]

# Across the core from west to east: port strip, mask and gradient column facing east, the compressor and
# scheduler region, the operand cluster with the crossbar spine between its pin edges, the write-back region,
# the psum bank facing west, and the egress port strip. Macro widths, halos, pin channels and strips are fixed.
# The width left over goes to the three logic regions in proportion to the width that each one's cells need
# at REGION_FILL over the height of the macros beside them.
set fixed [expr {$::env(PORT_STRIP_WEST) + $column_width + $halo + $channel \
    + $halo + 2 * $bank_width + 2 * ($halo + $channel) + $halo \
    + $halo + $channel + $psum_width + $::env(PORT_STRIP_EAST)}]
set free [expr {$core_width - $fixed}]
set need [dict create \
    west [expr {[dict get $region_area west] / $fill / $column_height}] \
    spine [expr {[dict get $region_area spine] / $fill / $cluster_height}] \
    east [expr {[dict get $region_area east] / $fill / ($psum_height + 2 * $halo)}]]
set total_need [tcl::mathop::+ {*}[dict values $need]]
if {$free < $total_need} {
    error [format "floorplan: %.2f um left across for the logic regions, %.2f um needed at a fill of %s" \
        $free $total_need $fill]
}
set width {}
foreach region {west spine east} {
    dict set width $region [expr {$free * [dict get $need $region] / $total_need}]
    puts $plan [format "width %-6s %6.2f um, %6.2f um needed at a fill of %s" \
        $region [dict get $width $region] [dict get $need $region] $fill]
}

# west column: mask banks above the gradient bank, pins facing east toward compressor and scheduler
set column_pins_x [expr {$core_left + $::env(PORT_STRIP_WEST) + $column_width}]
set top [expr {$center_y + $column_height / 2}]
foreach pattern $column {
    set inst [find_macro $pattern]
    lassign [macro_size $inst] macro_width macro_height
    set y [expr {floor(($top - $halo - $macro_height) / $step_y) * $step_y}]
    put_macro $inst [expr {$column_pins_x - $macro_width}] $y MY
    set top [expr {$y - $halo}]
}

# MAC rows: 0 and 1 north of the operand cluster, the others south, as in sge
set rows [lsort -integer [dict keys $row_area]]
if {[llength $rows] == 0 || [lindex $rows end] != [llength $rows] - 1} {
    error "floorplan: the MAC rows found in the netlist are numbered {$rows}, not 0 upwards"
}
set band_rows {north {} south {}}
set band_area {north 0.0 south 0.0}
foreach row $rows {
    if {$row < 2} {
        set band north
    } elseif {$row < 4} {
        set band south
    } else {
        set band $::env(EXTRA_ROW_BAND)
    }
    dict lappend band_rows $band $row
    dict set band_area $band [expr {[dict get $band_area $band] + [dict get $row_area $row]}]
}

# The cluster splits the height beside it between the bands in the ratio of their rows' cell area.
set band_height [expr {$core_height - $cluster_height}]
set north_share [expr {[dict get $band_area north] / ([dict get $band_area north] + [dict get $band_area south])}]
set split [snap [expr {$core_bottom + (1.0 - $north_share) * $band_height + $cluster_height / 2}] $step_y]

# operand banks: 2 x 2, pin edges facing each other across the spine
set cluster_left [expr {$column_pins_x + $halo + $channel + [dict get $width west] + $halo}]
set spine [expr {2 * ($halo + $channel) + [dict get $width spine]}]
foreach {pattern side row} {
    *u_bank_0*u_ram west north
    *u_bank_1*u_ram east north
    *u_bank_2*u_ram west south
    *u_bank_3*u_ram east south
} {
    set inst [find_macro $pattern]
    lassign [macro_size $inst] macro_width macro_height
    if {$side eq "west"} {
        set x [expr {$cluster_left + $bank_width - $macro_width}]
        set orientation MY
    } else {
        set x [expr {$cluster_left + $bank_width + $spine}]
        set orientation R0
    }
    if {$row eq "north"} {
        set y [expr {ceil(($split + $halo) / $step_y) * $step_y}]
    } else {
        set y [expr {floor(($split - $halo - $macro_height) / $step_y) * $step_y}]
    }
    put_macro $inst $x $y $orientation
}

# psum bank beside write-back, pins facing west, egress in the strip behind it
put_macro $psum [expr {$core_right - $::env(PORT_STRIP_EAST) - $psum_width}] [expr {$center_y - $psum_height / 2}] R0

# MAC row guides between the pin channels of the column and of the psum bank, north and south of the cluster.
# Placement holds the rows to them in its first global placement only, which then removes them.
proc macro_edges {pattern} {
    set boxes [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        $inst getBBox
    }]
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}

set channel_reach [expr {round(($halo + $channel) * $dbu)}]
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
            set height [expr {round(($y2 - $y1) * [dict get $row_area $row] / [dict get $band_area $band])}]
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
    set band_width [expr {double($x2 - $x1) / $dbu}]
    set height [expr {double($y2 - $y1) / $dbu}]
    set used [dict get $band_area $band]
    puts $plan [format "band %-5s rows %-6s %7.3f x %7.3f um, %6.1f um2 of row cells in %6.1f um2 (%.0f%%)" \
        $band [join $members ,] $band_width $height $used [expr {$band_width * $height}] \
        [expr {100.0 * $used / $band_width / $height}]]
}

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
        set blocked [list [expr {$edge - $channel}] $low_y $edge $high_y]
    } else {
        set edge [expr {double([$box xMax]) / $dbu + $halo}]
        set blocked [list $edge $low_y [expr {$edge + $channel}] $high_y]
    }
    create_blockage -region $blocked -soft
}

# Signal pins: each edge takes sge's pins in sge's order and on sge's layers, at positions scaled from sge's
# edge to this one and put on the layer's tracks. A pin that the rounding would bring closer to the one before
# than sge's closest pair moves on by tracks.
set source [open $::env(PIN_SOURCE_DEF)]
set text [read $source]
close $source
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> source_dbu]} {
    error "floorplan: no units in $::env(PIN_SOURCE_DEF)"
}
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> source_width source_height]} {
    error "floorplan: no die area from the origin in $::env(PIN_SOURCE_DEF)"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_text]} {
    error "floorplan: no pins in $::env(PIN_SOURCE_DEF)"
}
set number {(-?\d+)}
set pattern "- (\\S+) \\+ NET \[^;\]*?\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)\\s+\\+ PLACED \\( $number $number \\) N ;"
set edge_pins {west {} east {} south {} north {}}
foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $pin_text] {
    set size [list [expr {double($x2 - $x1) / $source_dbu}] [expr {double($y2 - $y1) / $source_dbu}]]
    if {$x <= $source_dbu} {
        set edge west
    } elseif {$x >= $source_width - $source_dbu} {
        set edge east
    } elseif {$y <= $source_dbu} {
        set edge south
    } elseif {$y >= $source_height - $source_dbu} {
        set edge north
    } else {
        error "floorplan: pin $name of $::env(PIN_SOURCE_DEF) lies on no edge"
    }
    set center_x [expr {$x + ($x1 + $x2) / 2.0}]
    set center_y [expr {$y + ($y1 + $y2) / 2.0}]
    set along [expr {$edge in {west east} ? $center_y : $center_x}]
    set across [dict get [dict create west $center_x east [expr {$source_width - $center_x}] \
        south $center_y north [expr {$source_height - $center_y}]] $edge]
    dict lappend edge_pins $edge [list $along $name $layer $size [expr {$across / $source_dbu}]]
}

proc track_grid {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$direction eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list $origin $step
}

set placed_pins 0
dict for {edge pins} $edge_pins {
    set pins [lsort -real -index 0 $pins]
    if {![llength $pins]} continue
    set vertical [expr {$edge in {west east}}]
    set scale [expr {$vertical ? double($die_height) / ($source_height / double($source_dbu)) \
        : double($die_width) / ($source_width / double($source_dbu))}]
    set closest Inf
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set closest [expr {min($closest, [lindex $pins $index 0] - [lindex $pins [expr {$index - 1}] 0])}]
    }
    set previous -Inf
    foreach pin $pins {
        lassign $pin along name layer size across
        lassign [track_grid $layer [expr {$vertical ? "y" : "x"}]] origin step
        set target [expr {$along * $scale * $dbu / $source_dbu}]
        set position [expr {$origin + round(($target - $origin) / $step) * $step}]
        while {$position - $previous < min($closest, 2 * $step)} {
            set position [expr {$position + $step}]
        }
        set previous $position
        set offset [expr {$position / double($dbu)}]
        if {$edge eq "west"} {
            set location [list $across $offset]
        } elseif {$edge eq "east"} {
            set location [list [expr {$die_width - $across}] $offset]
        } elseif {$edge eq "south"} {
            set location [list $offset $across]
        } else {
            set location [list $offset [expr {$die_height - $across}]]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr placed_pins
    }
    puts $plan [format "pins %-5s %3d, scaled by %.4f" $edge [llength $pins] $scale]
}
set ports [llength [$block getBTerms]]
if {$placed_pins != $ports} {
    error "floorplan: $placed_pins pins taken from $::env(PIN_SOURCE_DEF) for $ports ports"
}
close $plan

save_stage
