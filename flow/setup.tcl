foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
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

# flow constraints, with the test controls free
set flow_scan_free 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(STAGE_DIR)
