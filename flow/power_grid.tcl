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

# SRAM grids
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend masters [[$inst getMaster] getName]
    }
}

# The core straps stop half the keep-out short of each macro, so that the rails of the rows at the
# keep-out's edge still get their vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $masters] \
    -halo [lrepeat 4 [expr {$::env(MACRO_HALO) / 2}]]

# A macro draws several times the current of the same area of cells, and its supply pins are thin M4 rails
# across it. Each macro therefore gets its own fine grid from those rails up to M7, which meets the M8 mesh.
# The M5 straps keep 0.6 um clear of both edges, where the signal pins are.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.7
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
