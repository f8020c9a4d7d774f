# spare cell clusters, placed by region after the first global placement and kept there by every later stage

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set grid_pitch [expr {round($::env(SPARE_GRID) * $dbu)}]
set half_pitch [expr {$grid_pitch / 2}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(PIN_CHANNEL) * $dbu)}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Two rows a cluster, the flop's row first. The control region's clusters hold a second AOI21 and OAI21, since
# the register file's read selects map onto them and the trial binding of sge_eco1's change ran short of both
# near the register file with one of each.
set cluster_rows [dict create]
dict set cluster_rows plain {
    {flop SDFHx1 tie TIELOx1 inv_0 INVx1 inv_1 INVx1 buf BUFx2}
    {nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 aoi21_0 AOI21x1 oai21_0 OAI21x1 xor2 XOR2x1}
}
dict set cluster_rows control {
    {flop SDFHx1 tie TIELOx1 inv_0 INVx1 inv_1 INVx1 buf BUFx2 aoi21_1 AOI21x1 oai21_1 OAI21x1}
    {nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 aoi21_0 AOI21x1 oai21_0 OAI21x1 xor2 XOR2x1}
}
set cluster_widths [dict create]
dict for {kind rows} $cluster_rows {
    set widest 0
    foreach cells $rows {
        set width 0
        foreach {name master} $cells {
            incr width [[[ord::get_db] findMaster ${master}_ASAP7_75t_R] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    dict set cluster_widths $kind $widest
}

proc cluster_kind {region} {
    expr {$region eq "control" ? "control" : "plain"}
}

proc cluster_width {region} {
    dict get $::cluster_widths [cluster_kind $region]
}

# free row intervals: rows less fixed cells, and less blockages for clusters kept off the pin channels
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channel_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$high <= $a || $low >= $b} {
            lappend result $interval
            continue
        }
        if {$low > $a} {
            lappend result [list $a $low]
        }
        if {$high < $b} {
            lappend result [list $high $b]
        }
    }
    return $result
}

proc free_intervals {y boxes} {
    set intervals [lmap segment [dict get $::row_segments $y] {lrange $segment 0 1}]
    set top [expr {$y + $::row_height}]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$y1 < $top && $y2 > $y} {
            set intervals [subtract $intervals $x1 $x2]
        }
    }
    return $intervals
}

set free_open [dict create]
set free_clear [dict create]
foreach y $row_ys {
    dict set free_open $y [free_intervals $y $fixed_boxes]
    dict set free_clear $y [free_intervals $y [concat $fixed_boxes $channel_boxes]]
}

proc intersect {first second} {
    set result {}
    foreach one $first {
        foreach two $second {
            set low [expr {max([lindex $one 0], [lindex $two 0])}]
            set high [expr {min([lindex $one 1], [lindex $two 1])}]
            if {$low < $high} {
                lappend result [list $low $high]
            }
        }
    }
    return $result
}

# the nearest place on the site grid for a cluster centred at x y, inside window, or {} where none is free
proc nearest_place {x y window clear width} {
    global row_ys row_height site_width core
    lassign $window wx1 wy1 wx2 wy2
    set free [expr {$clear ? $::free_clear : $::free_open}]
    set best {}
    foreach low $row_ys {
        set high [expr {$low + $row_height}]
        if {$low < $wy1 || $high + $row_height > $wy2 || ![dict exists $free $high]} continue
        set dy [expr {abs($high - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        foreach interval [intersect [dict get $free $low] [dict get $free $high]] {
            lassign $interval a b
            set a [expr {max($a, $wx1)}]
            set b [expr {min($b, $wx2)}]
            set left [expr {$x - $width / 2}]
            set left [expr {max($a, min($left, $b - $width))}]
            set left [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$left + $width > $b} continue
            set distance [expr {abs($left + $width / 2 - $x) + $dy}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $left $low]
            }
        }
    }
    return $best
}

# placed area of a unit: its cells' centres between the 5th and the 95th percentile on each axis
proc unit_box {prefix} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 20} {
        error "spares: [llength $xs] cells match $prefix"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - $low}]
    list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

proc macro_box {pattern} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend boxes [$inst getBBox]
        }
    }
    if {![llength $boxes]} {
        error "spares: no macro matches $pattern"
    }
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}

set core_window [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# spine: the strip between the operand banks' pin channels, one cluster a pitch along it
set west [macro_box *u_bank_0*u_ram]
set east [macro_box *u_bank_1*u_ram]
set banks [macro_box *u_bank_*u_ram]
set spine [list [expr {[lindex $west 2] + $halo + $channel}] [lindex $banks 1] \
    [expr {[lindex $east 0] - $halo - $channel}] [lindex $banks 3]]
set spine_targets {}
set spine_x [expr {([lindex $spine 0] + [lindex $spine 2]) / 2}]
set spine_count [expr {int(ceil(double([lindex $spine 3] - [lindex $spine 1]) / $pitch))}]
set spine_step [expr {([lindex $spine 3] - [lindex $spine 1]) / $spine_count}]
for {set index 0} {$index < $spine_count} {incr index} {
    lappend spine_targets [list spine $spine_x [expr {[lindex $spine 1] + $spine_step / 2 + $index * $spine_step}] $spine 0]
}

# Grid over the standard-cell area: every other point of a square grid, so that the Manhattan reach of the
# clusters tiles the core, and the grid's other points within the binding's reach of the control and register
# logic, where a fix of those units binds its spares. Over the units' own area alone the doubled density fell
# short of AOI21 and OAI21 cells in the trial binding of sge_eco1's change.
set lite_box [unit_box u_axil_regs.]
set control_boxes {}
foreach box [list [unit_box u_ctrl.] $lite_box] {
    lassign $box x1 y1 x2 y2
    lappend control_boxes [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] \
        [expr {$y2 + $reach}]]
}

proc grid_targets {} {
    global core grid_pitch half_pitch spine control_boxes
    set targets {}
    for {set y [expr {[$core yMin] + $half_pitch}]} {$y < [$core yMax]} {incr y $grid_pitch} {
        for {set x [expr {[$core xMin] + $half_pitch}]} {$x < [$core xMax]} {incr x $grid_pitch} {
            set window [list [expr {$x - $half_pitch}] [expr {$y - $half_pitch}] [expr {$x + $half_pitch}] \
                [expr {$y + $half_pitch}]]
            if {(($x - [$core xMin]) / $grid_pitch + ($y - [$core yMin]) / $grid_pitch) % 2 == 0} {
                if {$x >= [lindex $spine 0] - $half_pitch && $x <= [lindex $spine 2] + $half_pitch &&
                    $y >= [lindex $spine 1] && $y <= [lindex $spine 3]} continue
                lappend targets [list grid $x $y $window 1]
                continue
            }
            foreach box $control_boxes {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 - $half_pitch && $x <= $x2 + $half_pitch && $y >= $y1 - $half_pitch && $y <= $y2 + $half_pitch} {
                    lappend targets [list control $x $y $window 1]
                    break
                }
            }
        }
    }
    return $targets
}

# clocks: the ungated clk net of sge_ctrl's flops, and lite_clk's net within the reach of the register file
proc flop_clock_net {prefix} {
    set count [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [string match SDF* [[$inst getMaster] getName]]} {
            dict incr count [[[$inst findITerm CLK] getNet] getName]
        }
    }
    if {![dict size $count]} {
        error "spares: no scan flop matches $prefix"
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    [ord::get_db_block] findNet $name
}
set clock_nets [dict create clk [flop_clock_net u_ctrl.] lite_clk [flop_clock_net u_axil_regs.]]
set scan_enable [[$block findBTerm scan_en] getNet]

proc add_spare {name master x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

proc orient_at {y x} {
    foreach segment [dict get $::row_segments $y] {
        lassign $segment a b orient
        if {$x >= $a && $x < $b} {
            return $orient
        }
    }
    error "spares: no row at $x $y"
}

# the nearest free place to x y within window, taken from the free rows, or {} where none is free
proc take_place {region x y window clear} {
    global free_open free_clear row_height
    set width [cluster_width $region]
    set place [nearest_place $x $y $window $clear $width]
    if {![llength $place]} {
        return {}
    }
    lassign $place distance left low
    foreach y [list $low [expr {$low + $row_height}]] {
        dict set free_open $y [subtract [dict get $free_open $y] $left [expr {$left + $width}]]
        dict set free_clear $y [subtract [dict get $free_clear $y] $left [expr {$left + $width}]]
    }
    list $left $low
}

# Parts of each row further than the reach from every cluster, one interval a part.
proc uncovered {centres reach} {
    set found {}
    dict for {y segments} $::row_segments {
        set middle [expr {$y + $::row_height / 2}]
        set open [lmap segment $segments {lrange $segment 0 1}]
        foreach centre $centres {
            lassign $centre cx cy
            set spread [expr {$reach - abs($middle - $cy)}]
            if {$spread >= 0} {
                set open [subtract $open [expr {$cx - $spread}] [expr {$cx + $spread + 1}]]
            }
        }
        foreach interval $open {
            lappend found [list [lindex $interval 0] [lindex $interval 1] $middle]
        }
    }
    return $found
}

# Coverage is taken 0.5 um short of the 20 um, for the sites' width.
set cover [expr {round(($::env(SPARE_PITCH) - 0.5) * $dbu)}]

# The clusters as region, left edge and lower row, with the count added beside the keep-outs and the points left
# without a place.
# Beside the macros' keep-outs and pin channels the regions can leave sites out of reach, each of which gets a
# grid cluster of its own at the nearest free place, inside a pin channel only where no other place is within reach.
proc plan_clusters {} {
    global free_open free_clear spine_targets cover row_height dbu
    set planned {}
    set centres {}
    set dropped {}
    foreach target [concat $spine_targets [grid_targets]] {
        lassign $target region x y window clear
        set place [take_place $region $x $y $window $clear]
        if {![llength $place]} {
            lappend dropped [format "%s %.3f %.3f" $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        lappend planned [list $region {*}$place]
        lappend centres [list [expr {[lindex $place 0] + [cluster_width $region] / 2}] [expr {[lindex $place 1] + $row_height}]]
    }
    set added 0
    while {[llength [set gaps [uncovered $centres $cover]]]} {
        lassign [lindex $gaps 0] x1 x2 y
        set x [expr {($x1 + $x2) / 2}]

        # aimed where a cluster within reach of the first site left out takes in most of the others
        set step [expr {$cover / 10}]
        set best {}
        for {set aim_y [expr {$y - $cover / 2}]} {$aim_y <= $y + $cover / 2} {incr aim_y $step} {
            for {set aim_x [expr {$x - $cover / 2}]} {$aim_x <= $x + $cover / 2} {incr aim_x $step} {
                set taken 0
                foreach gap $gaps {
                    lassign $gap a b middle
                    set spread [expr {$cover - abs($middle - $aim_y)}]
                    if {$spread < 0} continue
                    set overlap [expr {min($b, $aim_x + $spread) - max($a, $aim_x - $spread)}]
                    if {$overlap > 0} {
                        incr taken $overlap
                    }
                }
                if {![llength $best] || $taken > [lindex $best 0]} {
                    set best [list $taken $aim_x $aim_y]
                }
            }
        }
        lassign $best taken aim_x aim_y
        set near [list [expr {$x - $cover / 2}] [expr {$y - $cover / 2}] [expr {$x + $cover / 2}] [expr {$y + $cover / 2}]]
        set wide [list [expr {$x - $cover}] [expr {$y - $cover}] [expr {$x + $cover}] [expr {$y + $cover}]]
        set place {}
        foreach {aim window clear} [list [list $aim_x $aim_y] $near 1 [list $aim_x $aim_y] $near 0 [list $x $y] $wide 1 \
            [list $x $y] $wide 0] {
            set place [take_place grid {*}$aim $window $clear]
            if {[llength $place]} break
        }
        set centre [list [expr {[lindex $place 0] + [cluster_width grid] / 2}] [expr {[lindex $place 1] + $row_height}]]
        if {![llength $place] || abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) > $cover} {
            error [format "spares: no free place within reach of the site at %.3f %.3f" \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        lappend planned [list grid {*}$place]
        lappend centres $centre
        incr added
    }
    list $planned $added $dropped
}

lassign [plan_clusters] planned added dropped

# the cells of each cluster, their tie and the flop's clock
set table [open $stage_dir/spare_clusters.txt w]
puts $table "# name region centre_x_um centre_y_um clock instance:master:x_um:y_um:orient ..."
set counts [dict create grid 0 spine 0 control 0]
set cluster 0
set spare_area 0.0
set spare_cells 0
foreach entry $planned {
    lassign $entry region left low
    set high [expr {$low + $row_height}]
    set flavour [expr {$region eq "spine" ? "L" : "R"}]
    set name spare_$cluster
    set centre_x [expr {$left + [cluster_width $region] / 2}]
    set centre_y $high

    # The doubled clusters within reach of the register file take lite_clk, so that each clock keeps a spare
    # flop a pitch apart over the control logic, which shares its area with the register file.
    lassign $lite_box lx1 ly1 lx2 ly2
    set outside [expr {max($lx1 - $centre_x, 0, $centre_x - $lx2) + max($ly1 - $centre_y, 0, $centre_y - $ly2)}]
    set clock [expr {$region eq "control" && $outside <= $reach ? "lite_clk" : "clk"}]

    set low_net [odb::dbNet_create $block ${name}_low]
    set entries {}
    foreach cells [dict get $cluster_rows [cluster_kind $region]] y [list $low $high] {
        set x $left
        foreach {kind master} $cells {
            set cell [add_spare ${name}_$kind ${master}_ASAP7_75t_$flavour $x $y [orient_at $y $x]]
            set width [[$cell getMaster] getWidth]
            set spare_area [expr {$spare_area + double($width) * $row_height / $dbu / $dbu}]
            incr spare_cells
            lappend entries [format "%s:%s:%.3f:%.3f:%s" [$cell getName] [[$cell getMaster] getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$cell getOrient]]
            foreach iterm [$cell getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tie"} {
                    $iterm connect $low_net
                } elseif {$kind eq "flop"} {
                    switch [$mterm getName] {
                        D {$iterm connect $low_net}
                        SE {$iterm connect $scan_enable}
                        CLK {$iterm connect [dict get $clock_nets $clock]}
                    }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            if {$kind ne "flop"} {
                $cell setDoNotTouch 1
            }
            incr x $width
        }
    }
    $low_net setDoNotTouch 1
    puts $table [format "%s %s %.3f %.3f %s %s" $name $region [expr {double($centre_x) / $dbu}] \
        [expr {double($centre_y) / $dbu}] $clock [join $entries]]
    dict incr counts $region
    incr cluster
}
close $table

set report [open $stage_dir/spares.txt w]
puts $report [format "spare clusters: %d (grid %d with %d beside keep-outs, spine %d, control %d), %d cells, %.1f um2" \
    $cluster [dict get $counts grid] $added [dict get $counts spine] [dict get $counts control] $spare_cells $spare_area]
foreach point $dropped {
    puts $report "no free place near the point: $point"
}
close $report
connect_supplies
