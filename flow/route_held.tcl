# Routing of the unrouted nets alone, with every routed net held as drawn

# The router moves wires of routed nets to make way, and draws anew any net
# with wire above its top layer. Every routed net is therefore made special
# here, with its own shapes as special wires, so that the router takes them
# as fixed; only the open nets are routed, on the layers allowed. This runs
# in a scratch session read from DEF, and the routed nets are spliced back
# into the layout afterwards.

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_DEF_IN)
set block [ord::get_db_block]

set held 0
set shape_count 0
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open [$net getName]
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            # DEF writes a special wire as a path, which needs one even side.
            # A patch odd both ways is held as two boxes one unit narrower,
            # which overlap and cover it exactly.
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
                odb::dbSBox_create $special [$shape getTechLayer] $x0 $y0 [expr {$x1 - 1}] $y1 NONE
                odb::dbSBox_create $special [$shape getTechLayer] [expr {$x0 + 1}] $y0 $x1 $y1 NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] $x0 $y0 $x1 $y1 NONE
            }
        }
        incr shape_count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held with $shape_count shapes, [llength $open] nets to route"
puts "route: [join $open { }]"

set bottom [lindex [split $::env(ECO_ROUTING_LAYERS) -] 0]
set top [lindex [split $::env(ECO_ROUTING_LAYERS) -] end]
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(ROUTE_DRC) -droute_end_iter 64 -or_seed 1 -verbose 1

write_def $::env(ROUTE_DEF_OUT)
