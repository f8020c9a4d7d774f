# instance-name prefixes of the units around the MAC rows, after the instances in the top module
set spine_prefixes {u_operand_banks. u_crossbar.}
set writeback_prefixes {u_writeback.}
set row_cell {^g_row\\?\[(\d+)\\?\]\.u_mac_row\.}

proc fail {message} {
    puts "FAIL row_wires: $message"
    exit 1
}

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS RC_TCL ROW_WIRES_DEF ROW_WIRES_SDC ROW_WIRES_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(ROW_WIRES_DEF) $::env(ROW_WIRES_SDC)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}

# layout and timing at the slow corner
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ROW_WIRES_DEF)
source $::env(RC_TCL)
read_sdc $::env(ROW_WIRES_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc has_prefix {name prefixes} {
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# named cells by unit
set unit [dict create]
set queue {}
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {match row} [regexp -all -inline {g_row\\?\[(\d+)\\?\]} $name] {
        dict set rows $row {}
    }
    if {[regexp $row_cell $name -> row]} {
        set label "row $row"
    } elseif {[has_prefix $name $spine_prefixes]} {
        set label spine
    } elseif {[has_prefix $name $writeback_prefixes]} {
        set label writeback
    } elseif {[string match u_* $name]} {
        set label other
    } else {
        continue
    }
    dict set unit $inst $label
    lappend queue $inst
}

# Synthesis flattens every unit but the MAC rows, and repair adds cells of its own, so a gate without a unit
# in its name takes the unit of the nearest named cell that it feeds, found backwards from the named cells.
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set label [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[dict exists $unit $source] || [[$source getMaster] isBlock]} continue
            dict set unit $source $label
            lappend queue $source
        }
    }
}

proc unit_of {inst} {
    if {[dict exists $::unit $inst]} {
        return [dict get $::unit $inst]
    }
    return none
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_named {inst} {
    regexp {^(u_|g_row)} [$inst getName]
}

# Synthesis names the inverters inside a MAC row after the row, and repair may replace one by a cell of its
# own, so a buffer or inverter is a relay whatever its name.
proc is_relay {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc span {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {double($width + $height) / $::dbu}
}

# A connection runs from a cell's output through any buffers and inverters that repair or synthesis put on
# it, so that an inverter beside the source does not hide the long wire behind it. Its length is the sum of
# the half-perimeters of its nets, each over the driver and the loads that count. Clock, scan in and scan
# enable pins and cells of no unit (the scan outputs) are no loads, since a scan chain stitched by location
# joins neighbours of any unit.
proc connection {net} {
    set pins {}
    set lengths {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins $iterm
            continue
        }
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        set inst [$iterm getInst]
        if {![is_relay $inst]} {
            set label [unit_of $inst]
            if {$label ne "none"} {
                dict set loads $label {}
                lappend pins $iterm
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [connection [$output getNet]] branch_lengths branch_loads
            if {[llength $branch_loads]} {
                lappend lengths {*}$branch_lengths
                foreach label $branch_loads {
                    dict set loads $label {}
                }
                lappend pins $iterm
            }
        }
    }
    if {![dict size $loads]} {
        return {{} {}}
    }
    list [linsert $lengths 0 [span $pins]] [dict keys $loads]
}

# rows: every index of a g_row generate block, in the MAC rows or in the crossbar's row stages
set rows [lsort -integer [dict keys $rows]]
if {![llength $rows]} {
    fail "no MAC row is named in $::env(ROW_WIRES_DEF)"
}
for {set row 0} {$row <= [lindex $rows end]} {incr row} {
    dict set spine_wires $row {}
    dict set writeback_wires $row {}
    dict set row_cells $row {}
}
foreach {inst label} $unit {
    if {[regexp $row_cell [$inst getName]]} {
        dict lappend row_cells [lindex $label 1] $inst
    }
}

# connections from named spine cells into each row, and from each row's cells toward write-back
# A connection counts only where every load lies in the one unit, which leaves out the reset, valid and
# enable trees that synthesis shares between units. A buffer or inverter starts none, since it belongs to the
# connection of the cell that drives it.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_named $driver] || [is_relay $driver]} continue
    set source_unit [unit_of $driver]
    if {$source_unit ne "spine" && ![string match "row *" $source_unit]} continue
    lassign [connection $net] lengths loads
    if {$source_unit eq "spine" && [llength $loads] == 1 && [string match "row *" [lindex $loads 0]]} {
        set kind spine_wires
        set row [lindex $loads 0 1]
    } elseif {$source_unit ne "spine" && $loads eq "writeback"} {
        set kind writeback_wires
        set row [lindex $source_unit 1]
    } else {
        continue
    }
    dict lappend $kind $row [list [llength $lengths] [tcl::mathop::+ {*}$lengths]]
}

# timing at the slow corner, clocks ideal
proc sta_instances {insts} {
    lmap inst $insts {
        sta::find_instance [$inst getName]
    }
}

proc worst_slack {args} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc named_cells {prefixes} {
    set found {}
    foreach {inst label} $::unit {
        if {[has_prefix [$inst getName] $prefixes]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        fail "no cell is named like [join $prefixes {* }]*"
    }
    sta_instances $found
}

set spine_cells [named_cells $spine_prefixes]
set writeback_cells [named_cells $writeback_prefixes]

proc wire_summary {wires} {
    list [tcl::mathop::+ {*}[lmap wire $wires {lindex $wire 0}]] [tcl::mathop::+ {*}[lmap wire $wires {lindex $wire 1}]] \
        [tcl::mathfunc::max {*}[lmap wire $wires {lindex $wire 1}]]
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}

set lines [list \
    "placement $::env(ROW_WIRES_DEF)" \
    "constraints $::env(ROW_WIRES_SDC), slow corner, wires estimated from placement, clocks ideal" \
    "spine cells [join $spine_prefixes {* }]*, write-back cells [join $writeback_prefixes {* }]*" \
    "lengths and positions in um, slack in ps" \
    "x y: centroid of the row's cells, x_min to y_max: their box, x_10 to y_90: the box of the middle 80% of them" \
    "sp_*: connections from spine cells into the row, wb_*: connections from the row's cells to write-back" \
    "nets: nets in them, total: half-perimeters of those nets over driver and loads with scan pins left out," \
    "long: the longest connection, summed over the nets behind its buffers and inverters" \
    "slack_in: worst setup slack of paths ending in the row, slack_sp: from the spine into the row," \
    "slack_wb: from the row to write-back" \
    "" \
    [format "%-3s %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %7s %8s %7s %7s %8s %7s %8s %8s %8s" \
        row cells x y x_min y_min x_max y_max x_10 y_10 x_90 y_90 \
        sp_nets sp_total sp_long wb_nets wb_total wb_long slack_in slack_sp slack_wb]]

foreach row [lsort -integer [dict keys $row_cells]] {
    set cells [dict get $row_cells $row]
    if {![llength $cells]} {
        fail "row $row has no cells named like g_row\[$row\].u_mac_row"
    }
    set xs {}
    set ys {}
    set edges {}
    foreach inst $cells {
        set cell [$inst getBBox]
        lappend xs [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
        dict lappend edges x_min [$cell xMin]
        dict lappend edges y_min [$cell yMin]
        dict lappend edges x_max [$cell xMax]
        dict lappend edges y_max [$cell yMax]
    }
    set count [llength $cells]
    set box [list [tcl::mathfunc::min {*}[dict get $edges x_min]] [tcl::mathfunc::min {*}[dict get $edges y_min]] \
        [tcl::mathfunc::max {*}[dict get $edges x_max]] [tcl::mathfunc::max {*}[dict get $edges y_max]]]
    set box [lmap edge $box {expr {double($edge) / $dbu}}]

    set spine [dict get $spine_wires $row]
    set writeback [dict get $writeback_wires $row]
    if {![llength $spine]} {
        fail "row $row: no net from the spine enters the row"
    }
    if {![llength $writeback]} {
        fail "row $row: no net leaves the row toward write-back"
    }

    set registers [sta_instances [lmap inst $cells {
        if {[lsearch -exact [lmap iterm [$inst getITerms] {[$iterm getMTerm] getSigType}] CLOCK] < 0} continue
        set inst
    }]]
    if {![llength $registers]} {
        fail "row $row has no registers"
    }
    set slack_in [worst_slack -to $registers]
    set slack_spine [worst_slack -from $spine_cells -to $registers]
    set slack_writeback [worst_slack -from $registers -to $writeback_cells]
    if {$slack_in eq ""} {
        fail "row $row: the timer reports no path that ends in the row"
    }
    if {$slack_spine eq ""} {
        fail "row $row: the timer reports no path from the spine into the row"
    }
    if {$slack_writeback eq ""} {
        fail "row $row: the timer reports no path from the row to write-back"
    }

    lappend lines [format "%-3d %5d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %7d %8.1f %7.1f %7d %8.1f %7.1f %8.1f %8.1f %8.1f" \
        $row $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] {*}$box \
        [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9] \
        {*}[wire_summary $spine] {*}[wire_summary $writeback] \
        $slack_in $slack_spine $slack_writeback]
}

set report [open $::env(ROW_WIRES_REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
