# libraries: the slow corner up to placement, every corner of STAGE_CORNERS from the clock tree on
if {[info exists ::env(STAGE_CORNERS)]} {
    define_corners {*}$::env(STAGE_CORNERS)
    foreach corner $::env(STAGE_CORNERS) {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

# design: the netlist at the floorplan, the previous stage's database after it
if {[info exists ::env(STAGE_NETLIST)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(STAGE_INPUT)
}

source $::env(RC_TCL)

# The kit gives M8 and M9 no resistance, which stops any drop analysis of the mesh on them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(PLACE_DONT_USE)

# the flow's constraints with the test controls free, or one mode's as sign-off reads them
if {[info exists ::env(STAGE_SDC)]} {
    read_sdc $::env(STAGE_SDC)
} else {
    set flow_scan_free 1
    read_sdc $::env(FLOW_SDC)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)

# new cells on the supplies
proc connect_supplies {} {
    global_connect
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr loose
            }
        }
    }
    if {$loose} {
        error "$loose supply pins are not connected"
    }
}

# the stage's database, written whole before it takes the final name, with its DEF and netlist
proc save_stage {} {
    set base $::stage_dir/$::env(DESIGN)
    write_db $base.odb.part
    write_def $base.def
    write_verilog $base.v
    file rename -force $base.odb.part $base.odb
}
