# The shapes of a net on the held layers, as layer and box.
proc held_shapes {net held_layers} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [expr {$via eq "NULL" ? {} : [list [[$via getTopLayer] getName]]}]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $held_layers} {
                lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# A changed net that reaches a held layer is routed again with exactly the
# stretch that it took blocked, so that no neighbour is pushed, and the
# blockages go once no changed net is left there.
proc clear_held_layers {nets held_layers drc_report} {
    global block tech min_routing_layer max_routing_layer
    set blockages {}
    for {set round 1} {$round <= 6} {incr round} {
        set offenders {}
        foreach net $nets {
            set boxes [held_shapes $net $held_layers]
            if {[llength $boxes]} {
                lappend offenders $net
                foreach box $boxes {
                    lassign $box layer x0 y0 x1 y1
                    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
                }
            }
        }
        if {![llength $offenders]} {
            break
        }
        puts "eco: round $round, [llength $offenders] nets on a held layer: [lmap net $offenders {$net getName}]"
        global_route -start_incremental
        foreach net $offenders {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
            -output_drc $drc_report -verbose 1
    }
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    set left 0
    foreach net $nets {
        incr left [llength [held_shapes $net $held_layers]]
    }
    if {$left} {
        error "eco: $left shapes of the changed nets are still on $held_layers"
    }
}
