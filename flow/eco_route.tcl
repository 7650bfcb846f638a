# metal-only ECO, second step: the changed nets routed again in a scratch
# run from the patched DEF, with every other net held as drawn
source flow/setup.tcl
read_def $env(PATCHED_DEF)

set out $env(STAGE_DIR)
set block [ord::get_db_block]
set handle [open $env(TARGETS)]
set targets [split [string trim [read $handle]] "\n"]
close $handle
set top_layer $env(ECO_TOP_LAYER)

# every other net is held: its wires become special wires, which the router
# keeps as drawn, so only the changed nets move
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $targets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held with $shapes shapes; rerouted nets: [llength $targets]"

# the changed nets stay below the held layers
set_routing_layers -signal Metal2-$top_layer
global_route -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1 -bottom_routing_layer Metal1 -top_routing_layer $top_layer

# the held wires leave again, so the DEF carries the rerouted nets' wiring alone
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $out/rerouted.def
