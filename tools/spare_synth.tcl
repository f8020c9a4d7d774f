set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_THREADS)

# libraries, standard cells first for the units, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# The spare cells' types alone, so that new logic maps onto cells that the start layout holds. The flow's tie
# cells and the instantiated clock gates stay free.
set kept [concat $::env(SPARE_SYNTH_CELLS) [lindex $::env(TIE_HIGH) 0] [lindex $::env(TIE_LOW) 0]]
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[string match *_ASAP7_75t_* $name] && $name ni $kept && ![string match ICG* $name]} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

# registers as written, for pairing with the start netlist
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# MAC rows kept whole, so that register names are those of the normal synthesis
set_keep_hierarchy sge_mac_row

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)

# flow constraints, with the test controls free
set flow_scan_free 1
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

synthesize
report_cell_usage > $out/cells.txt
write_netlist -flat -paths $out/$::env(DESIGN).v
