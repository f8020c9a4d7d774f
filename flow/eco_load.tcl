# the DEF with the routed nets spliced in becomes the stage's database
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
set stage_dir $::env(STAGE_DIR)

# A DEF carries no global connection rules, so the database gets the power grid's again for the cells added later.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# the router's own checker on the whole layout, held wires included
drt::check_drc -output_file $stage_dir/check_drc.rpt -marker_name eco_check
set category [[ord::get_db_block] findMarkerCategory eco_check]
if {$category eq "NULL"} {
    error "eco_load: the router's checker left no marker category"
}
set violations [$category getMarkerCount]
if {$violations} {
    error "eco_load: $violations router violations, see $stage_dir/check_drc.rpt"
}

# The kit's technology LEF has no antenna rules, so this check stands for the record.
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas} {
    error "eco_load: $antennas antenna violations"
}

set base $stage_dir/$::env(DESIGN)
write_db $base.odb.part
write_def $base.def
write_verilog $base.v
file rename -force $base.odb.part $base.odb

set summary [open $stage_dir/route.txt w]
puts $summary "router violations on the whole layout: $violations"
puts $summary "antenna violations: $antennas"
close $summary
