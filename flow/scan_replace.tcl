source flow/setup.tcl

# mux-D scan flops in place of the plain ones, under the same names
set scan_twin {}
foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set scan_twin $plain $scan
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind flavour]} continue
    if {![dict exists $scan_twin $kind]} {
        if {[string match DFF* $kind]} {
            lappend kept $name
        }
        continue
    }
    # The reset synchronizers stay plain: scan_mode bypasses them, and no chain may end on a first stage.
    set excluded 0
    foreach prefix $::env(SCAN_EXCLUDE) {
        if {[string match $prefix.* $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $kind]_$flavour] $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set report [open $stage_dir/scan.txt w]
puts $report "scan flops swapped in: $swapped"
puts $report "plain flops kept: [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
close $report

save_stage
