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
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

# registers as written, for pairing with the RTL and the scan swap
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# MAC rows kept whole, so that their cells carry the row's path for the floorplan's guides
set_keep_hierarchy sge_mac_row

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)

# flow constraints, with the test controls free
set flow_scan_free 1
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist -flat -paths $out/$::env(DESIGN).v
