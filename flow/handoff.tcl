# one corner's libraries
foreach lib $::env([string toupper $::env(HANDOFF_CORNER)]_LIBS) {
    read_liberty $lib
}

# routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# constraints of the views, clocks through the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] -cell_name $::env(DESIGN) $::env(HANDOFF_LIB)

# The abstract does not depend on the corner, so only one session writes it.
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
