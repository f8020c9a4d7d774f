read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh covers the die, so it is left out of this copy to show the cells beneath.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Of the signal wires only the clock nets' are kept, which shows the clock tree over the cells.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
