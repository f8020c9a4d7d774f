source flow/setup.tcl

proc read_lines {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
            lappend lines [string trim $line]
        }
    }
    close $file
    return $lines
}

proc text_of {path} {
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    return $text
}

# filler cells in every gap of the rows, under names of their own, so that none takes the name of a removed one
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# A metal-only fix keeps the start layout's fillers as they stand.
if {![info exists ::env(ECO_METAL_ONLY)] || $::env(ECO_METAL_ONLY) eq ""} {
    filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
}
check_placement
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS
set fillers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend fillers [$inst getName]
    }
}

drt::check_drc -output_file $stage_dir/check_drc.rpt -marker_name eco_check
set category [$block findMarkerCategory eco_check]
if {$category eq "NULL"} {
    error "eco_final: the router's checker left no marker category"
}
set violations [$category getMarkerCount]
if {$violations} {
    error "eco_final: $violations router violations, see $stage_dir/check_drc.rpt"
}

save_stage

set list [open $stage_dir/new_cells.txt a]
foreach name [lsort $fillers] {
    puts $list $name
}
close $list

report_cell_usage -verbose > $stage_dir/cells.txt
report_design_area > $stage_dir/area.txt

# summary of the change
set added [read_lines $stage_dir/new_cells.txt]
set delay_cells 0
set added_fillers 0
foreach name $added {
    set inst [$block findInst [lindex $name 0]]
    if {$inst eq "NULL"} {
        error "eco_final: new cell [lindex $name 0] is not in the design"
    }
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr added_fillers
    } elseif {[string match eco_hold* [$inst getName]]} {
        incr delay_cells
    }
}
set removed [read_lines $stage_dir/removed_cells.txt]
set removed_fillers [llength [lsearch -all -nocase $removed *filler*]]
set pad_nets [llength [lsearch -all [read_lines $stage_dir/changed_nets.txt] eco_hold_net*]]

set summary [open $stage_dir/eco.txt w]
puts $summary [format "cells added: %d, of them %d delay cells for hold and %d filler cells" \
    [llength $added] $delay_cells $added_fillers]
puts $summary [format "cells removed: %d, of them %d filler cells" [llength $removed] $removed_fillers]
puts $summary [format "nets routed with every other net held: %d, of them %d made by the hold padding" \
    [llength [read_lines $stage_dir/changed_nets.txt]] $pad_nets]
puts $summary [format "new clock sinks: %s" [join [read_lines $stage_dir/new_clock_sinks.txt] {, }]]
puts $summary "router violations on the whole layout: $violations"
puts $summary ""
puts $summary "start level, each mode"
puts $summary [text_of $::env(ECO_START_TIMING)]
foreach mode $::env(MODES) {
    foreach {name dir} [list "patch routed, before the hold padding" $::env(PAD_FIRST) "after the hold padding" $::env(PAD_LAST)] {
        puts $summary ""
        puts $summary "mode $mode, $name"
        puts $summary [text_of $dir/$mode/timing.txt]
    }
}

# worst hold slack against its target over the ends that the change reaches, after the padding
puts $summary ""
puts $summary "hold at the ends that the change reaches, after the padding (ps)"
puts $summary [format "%-6s %-6s %-18s %6s %10s %10s %8s" mode corner paths ends worst target below]
foreach mode $::env(MODES) {
    set worst [dict create]
    foreach line [read_lines $::env(PAD_LAST)/$mode/hold.txt] {
        lassign $line _ corner end from to slack required
        set kind [expr {$from eq $to ? "within a clock" : "$from to $to"}]
        set key [list $corner $kind]
        dict update worst $key entry {
            if {![info exists entry]} {
                set entry [list 0 $slack $required 0]
            }
            lassign $entry count low target short
            if {$slack - $required < $low - $target} {
                set low $slack
                set target $required
            }
            set entry [list [incr count] $low $target [expr {$short + ($slack < $required)}]]
        }
    }
    foreach key [lsort [dict keys $worst]] {
        lassign $key corner kind
        lassign [dict get $worst $key] count low target short
        puts $summary [format "%-6s %-6s %-18s %6d %10.1f %10.1f %8d" $mode $corner $kind $count $low $target $short]
    }
}

puts $summary ""
puts $summary "other ends below the hold margin of $::env(ECO_HOLD_MARGIN) ps, which no changed net reaches (ps)"
set count 0
foreach mode $::env(MODES) {
    foreach line [read_lines $::env(PAD_LAST)/$mode/other_ends.txt] {
        lassign $line _ corner end slack
        puts $summary [format "%-6s %-6s %-64s %8.1f" $mode $corner $end $slack]
        incr count
    }
}
if {!$count} {
    puts $summary "none"
}

puts $summary ""
puts $summary "hold padding by round"
foreach round [lsort -dictionary [glob -nocomplain -type d [file dirname $::env(PAD_FIRST)]/round_*]] {
    if {[file exists $round/pad.txt]} {
        puts $summary "[file tail $round]"
        foreach line [read_lines $round/pad.txt] {
            puts $summary "  $line"
        }
    }
}
close $summary
