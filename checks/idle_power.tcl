read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(POWER_SDC)
puts "POWER netlist $::env(POWER_NETLIST)"

# A netlist with its clock tree is taken with propagated clocks. Ideal clocks reach the register clock pins with no
# slew, which overstated the registers' internal power by about 2.4%.
if {$::env(POWER_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "POWER clocks $::env(POWER_CLOCKS)"

# parasitics of the final layout where it exists, otherwise pin loads alone
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics $::env(POWER_SPEF)"
} else {
    puts "POWER parasitics none"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "POWER activity $::env(POWER_VCD)"
report_activity_annotation

# The macros are summed by instance and taken off the total, so the figure is standard cells alone.
report_power -digits 6
set macros [get_cells -filter "ref_name =~ fakeram*"]
puts "POWER macros [llength $macros]"
report_power -instances $macros -digits 6
