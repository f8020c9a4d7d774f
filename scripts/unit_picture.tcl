read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units by instance path, each with its highlight group; cells of other units stay grey
set units {
    {^g_row\\?\[0\\?\]\.} 4 "row 0"
    {^g_row\\?\[1\\?\]\.} 8 "row 1"
    {^g_row\\?\[2\\?\]\.} 3 "row 2"
    {^g_row\\?\[3\\?\]\.} 12 "row 3"
    {^g_row\\?\[4\\?\]\.} 1 "row 4"
    {^u_(operand_banks|crossbar)\.} 2 "spine and crossbar"
    {^u_scheduler\.} 7 "scheduler"
    {^u_writeback\.} 0 "write-back"
    {^u_ingress\.} 13 "ingress"
    {^u_(mask_compress|grad_feed|egress|ctrl|axil_regs|core_reset_sync|lite_reset_sync|engine_gate)\.} {} "other"
}

proc unit_of {name} {
    global units
    foreach {pattern group label} $units {
        if {[regexp $pattern $name]} {
            return $label
        }
    }
    return ""
}

# spare cells in a colour of their own, at a level that has them
set spares [expr {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES) ne ""}]

# Synthesis flattens all but the MAC rows, so most gates carry no unit in their names. Each such gate
# takes the unit of the nearest named cell that it feeds, found backwards from the named cells.
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set label [unit_of [$inst getName]]
    if {$label ne ""} {
        dict set unit $inst $label
        lappend queue $inst
    }
}
set named [llength $queue]
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set label [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[dict exists $unit $source] || [[$source getMaster] isBlock]} continue
            if {$spares && [string match spare_* [$source getName]]} continue
            dict set unit $source $label
            lappend queue $source
        }
    }
}
puts "cells named by unit: $named, taken from what they feed: [expr {[llength $queue] - $named}]"

gui::fit
dict for {inst label} $unit {
    foreach {pattern group name} $units {
        if {$name eq $label && $group ne ""} {
            gui::highlight_inst [$inst getName] $group
        }
    }
}

# The spare clusters are a few sites wide, so each is also marked at its center.
if {$spares} {
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+)_} [$inst getName] - cluster]} {
            gui::highlight_inst [$inst getName] 5
            set box [$inst getBBox]
            dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {cluster boxes} $clusters {
        set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] + \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]) / 2.0 / $dbu}]
        set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] + \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color white -size 7 "+"
    }
    puts "spare clusters marked: [dict size $clusters]"
}

# macros named at their centers
foreach {pattern label} {
    *u_ram_mask_0* M0 *u_ram_mask_1* M1 *u_ram_grad* grad *u_bank_0* "bank 0" *u_bank_1* "bank 1"
    *u_bank_2* "bank 2" *u_bank_3* "bank 3" *u_ram_psum* psum
} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            add_label -position [list $x $y] -anchor center -color black -size 7 $label
        }
    }
}

# the supply mesh and instance names hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
