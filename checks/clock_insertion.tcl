foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $top
read_spef $spef

# the views' constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock]"
}
puts "LATENCY with derates"
report_clock_latency -digits 3
unset_timing_derate
puts "LATENCY without derates"
report_clock_latency -digits 3
puts "SESSION END"
