# The workload's activity file sets pins through OpenROAD's own activity commands, so the script runs in OpenROAD
# on the stage's DEF.

# libraries at the typical corner, where sign-off takes the power
foreach lib $::env(SLOW_LIBS) {
    read_liberty [string map {_SS_ _TT_} $lib]
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(POWER_DEF)
source $::env(RC_TCL)
set block [ord::get_db_block]

# routed parasitics where the stage has them, else the placement estimate with the tree stage's clock layer
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set wires extracted
} else {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    set wires "placement estimate"
}

# No clock is defined, as in sign-off's power step, since the timer would give every pin of a clock network the
# full clock rate, gated branches too. Pins that the workload does not name take their activity from their drivers.
set clock_ports [concat $::env(CLOCK_PORT) $::env(BALANCED_CLOCKS)]
set_driving_cell -lib_cell $::env(CLOCK_PORT_DRIVER) [get_ports $clock_ports]
# the activity file keeps its table in the namespace so
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# buffers, inverters and gates of the clock trees, from each clock port down to the registers
proc tree_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [get_cells [$inst getName]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_clock_gate]} {
            continue
        }
        lappend found $cell
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_cells [$output getNet]]
            }
        }
    }
    return $found
}

proc group_power {cells} {
    sta::redirect_string_begin
    report_power -instances $cells -digits 6
    set text [sta::redirect_string_end]
    set sums {0.0 0.0 0.0 0.0}
    set counted 0
    foreach line [split $text \n] {
        set number {([-+0-9.eE]+)}
        if {[regexp "^ *$number +$number +$number +$number +\\S" $line -> internal switching leakage total]} {
            set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
            incr counted
        }
    }
    if {$counted != [llength $cells]} {
        error "clock_power: $counted lines of power for [llength $cells] cells"
    }
    return $sums
}

set clock_cells {}
foreach port $clock_ports {
    lappend clock_cells {*}[tree_cells [[$block findBTerm $port] getNet]]
}

set register_cells {}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} {
        lappend register_cells $cell
    }
}

# the whole design by group, from which the standard cells are taken as all but the macros
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set design {}
foreach group {Macro Total} {
    if {![regexp "\n$group +(\\S+) +(\\S+) +(\\S+) +(\\S+)" $text -> internal switching leakage total]} {
        error "clock_power: no $group line in the power report"
    }
    dict set design $group [list $internal $switching $leakage $total]
}
set standard_cells [lmap all [dict get $design Total] macro [dict get $design Macro] {expr {$all - $macro}}]

set report [open $::env(POWER_REPORT) w]
puts $report "Standard-cell power at the typical corner on the workload's activity, $wires wires (mW)"
puts $report [format "%-10s %6s %10s %10s %10s %10s" group cells internal switching leakage total]
set logic $standard_cells
foreach {group cells} [list clock $clock_cells registers $register_cells] {
    set sums [group_power $cells]
    set logic [lmap rest $logic part $sums {expr {$rest - $part}}]
    puts $report [format "%-10s %6d %10.3f %10.3f %10.3f %10.3f" $group [llength $cells] {*}[lmap value $sums {expr {$value * 1e3}}]]
}
puts $report [format "%-10s %6s %10.3f %10.3f %10.3f %10.3f" logic "" {*}[lmap value $logic {expr {$value * 1e3}}]]
puts $report [format "%-10s %6s %10.3f %10.3f %10.3f %10.3f" total "" {*}[lmap value $standard_cells {expr {$value * 1e3}}]]
close $report
