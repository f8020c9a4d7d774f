# The router moves neighbouring wires and clock trunks whatever their wire type, so this session makes every net
# outside the list special, with its wire shapes as special wires, which the router keeps as they are. Only the
# listed nets' wiring is taken from this session; the held nets stay regular in the stage's own DEF.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# the clocks tell the global router which nets keep to the clock layers
set flow_scan_free 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# nets to route, each without its old wire
# A listed net that the patch took out of the design has nothing to route.
set routed [dict create]
set absent {}
set list [open $::env(ROUTE_NETS)]
foreach line [split [read $list] \n] {
    set name [lindex [string trim $line] 0]
    if {$name eq "" || [string match #* $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend absent $name
        continue
    }
    if {[$net isSpecial]} {
        error "eco_route: net $name of $::env(ROUTE_NETS) is a supply net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name $net
}
close $list

# held nets
set held 0
set shapes 0
set unrouted {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: [dict size $routed] nets to route, [llength $absent] listed nets absent, $held nets held with $shapes shapes"
set list [open $stage_dir/routed_nets.txt w]
puts $list [join [dict keys $routed] \n]
close $list

# A net with pins but no wire that the list leaves out would stay open.
if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] nets outside the list have no wire: [lrange $unrouted 0 19]"
}

# A changed net on the track beside a held clock trunk adds coupling to it and shifts the insertion delays that the
# top was timed with. So the changed signal nets keep twice the minimum spacing on the clock layers while they are
# routed, as the tree's own rule does. The rule leaves the widths at their defaults, so its name is taken out of
# the wiring when the nets are spliced into the stage's DEF.
set spacings [list [string map {- :} $::env(CLOCK_LAYERS)] *2]
create_ndr -name $::env(ECO_ROUTE_RULE) -spacing $spacings
set spaced {}
dict for {name net} $routed {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    assign_ndr -ndr $::env(ECO_ROUTE_RULE) -net $name
    lappend spaced $net
}
puts "eco_route: [llength $spaced] changed signal nets keep the spacing $spacings"

# route the listed nets
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
set markers [detailed_route_num_drvs]
if {$markers} {
    error "eco_route: detailed route left $markers violations, see $stage_dir/drc.rpt"
}

write_def $stage_dir/routed.def
