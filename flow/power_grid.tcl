source flow/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9 with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH_M5) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH_M6) -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(STRAP_PITCH_M7) -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6, V7 and V8, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins run across them on M4 and meet the M5 straps that pass over
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $masters] \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/$::env(DESIGN).odb.part
write_def $stage_dir/$::env(DESIGN).def
file rename -force $stage_dir/$::env(DESIGN).odb.part $stage_dir/$::env(DESIGN).odb
