# Routing of the nets that the patch changed, in a session of their own: every other signal net is made special with
# its wires as special wires, so that the router takes them as fixed shapes and re-lays none of them.
set_thread_count $::env(ECO_THREADS)
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set routed [dict create]
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] \n] {
    dict set routed $name 1
}
close $list

# HELD NETS
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    $net setSpecial
    odb::dbWire_destroy $wire
    incr held
}
puts "eco: $held nets held as special wiring, $boxes shapes"

# CHANGED NETS
# The patch routes on M1 to M5, so that the masks from V5 up stay as they are.
set_routing_layers -signal M2-M5
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer M5 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_DRC_REPORT)

# The routed nets alone are written, for the splice into the edited DEF.
write_def $::env(ECO_ROUTED_DEF)
