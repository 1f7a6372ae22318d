source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $points]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc add_clock_buffer {name net_name master location input_net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $net
}

# REGISTER MASS
# Sinks of the core clock port are registers, clock gates and the banks'
# clock pins. A gate counts by the registers behind it.
set clock_net [[$block findBTerm $clock_port] getNet]
set port_sinks [$clock_net getITerms]
set gates {}
set bank_gates {}
set points {}
foreach iterm $port_sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [bank_clock_pin $inst] ne ""} {
        lappend bank_gates $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend points [location_of [$load getInst]]
            }
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend points [location_of $inst]
    }
}
lassign [centroid $points] center_x center_y
puts [format "cts: %d sinks, %d gates, register mass centre at %.1f %.1f" \
    [llength $points] [llength $gates] [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]

proc quadrant_of {point} {
    lassign $point x y
    return [expr {($x >= $::center_x) + 2 * ($y >= $::center_y)}]
}

# TRUNK
# The root buffer stands at the clock pin and drives the trunk to a centre
# buffer in the middle of the register mass. The tree builder takes over the
# centre buffer's net and branches from there over the four quadrants. Four
# tap buffers of our own, one for each quadrant, gave each quadrant its own
# tree, and those trees ended up to 17 ps apart.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + $dbu}]]
set port_net $clock_net
set trunk_net [add_clock_buffer clock_root clock_trunk $clock_root_buffer $root_location $port_net]
set tap_net [add_clock_buffer clock_center clock_tap $clock_root_buffer [list $center_x $center_y] $trunk_net]
set trunk_nets [list $port_net $trunk_net]

# GATES AT THE LEAVES
# Each gate is copied once for every leaf cluster of its registers, found by
# cutting the gate's registers in each quadrant along the longer side until
# no part holds more than a leaf. A copy shares the enables, drives its
# cluster directly and hangs on the tap, so the builder sees it as a sink
# with its own delay behind it and balances it like a leaf buffer.
proc split_cluster {members limit} {
    set count [llength $members]
    if {$count <= $limit} {
        return [list $members]
    }
    set xs [lsort -integer [lmap member $members {lindex $member 0}]]
    set ys [lsort -integer [lmap member $members {lindex $member 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set members [lsort -integer -index $axis $members]
    set parts [expr {int(ceil($count / double($limit)))}]
    set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
    return [concat [split_cluster [lrange $members 0 [expr {$cut - 1}]] $limit] \
                   [split_cluster [lrange $members $cut end] $limit]]
}

set gate_leaf_master [$db findMaster $gate_leaf_cell]
set gate_copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set by_quadrant {}
    foreach load [$gated_net getITerms] {
        if {[$load isInputSignal]} {
            set point [location_of [$load getInst]]
            dict lappend by_quadrant [quadrant_of $point] [concat $point $load]
        }
    }
    [$gate findITerm CLK] disconnect
    $gate swapMaster $gate_leaf_master
    set first 1
    dict for {quadrant members} $by_quadrant {
        foreach cluster [split_cluster $members $gate_leaf_size] {
            if {$first} {
                set inst $gate
                set first 0
            } else {
                incr gate_copies
                set inst [odb::dbInst_create $block $gate_leaf_master "[$gate getName]_leaf$gate_copies"]
                foreach pin {ENA SE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$gated_net getName]_leaf$gate_copies"]
                $net setSigType CLOCK
                [$inst findITerm GCLK] connect $net
                foreach member $cluster {
                    set load [lindex $member 2]
                    $load disconnect
                    $load connect $net
                }
            }
            [$inst findITerm CLK] connect $tap_net
            $inst setLocation {*}[centroid $cluster]
            $inst setPlacementStatus PLACED
        }
    }
}
puts "cts: [expr {[llength $gates] + $gate_copies}] leaf gates from [llength $gates] gates"

# BANK GATES
# A bank gate drives a single 25 fF macro clock pin. It keeps its cell and
# stands just outside the bank's pin face next to that pin, rather than at a
# leaf cluster, so its output wire stays a few microns long.
foreach gate $bank_gates {
    if {[[$gate getMaster] getName] ne $bank_gate_cell} {
        error "cts: bank gate [$gate getName] is [[$gate getMaster] getName], not $bank_gate_cell"
    }
    set pin_box [[bank_clock_pin $gate] getBBox]
    set bank_box [[[bank_clock_pin $gate] getInst] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set master [$gate getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set faces [list \
        [expr {$pin_x - [$bank_box xMin]}] [list [expr {[$bank_box xMin] - $width}] [expr {$pin_y - $height / 2}]] \
        [expr {[$bank_box xMax] - $pin_x}] [list [$bank_box xMax] [expr {$pin_y - $height / 2}]] \
        [expr {$pin_y - [$bank_box yMin]}] [list [expr {$pin_x - $width / 2}] [expr {[$bank_box yMin] - $height}]] \
        [expr {[$bank_box yMax] - $pin_y}] [list [expr {$pin_x - $width / 2}] [$bank_box yMax]]]
    set location [lindex [lsort -integer -stride 2 -index 0 $faces] 1]
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
}
if {[llength $bank_gates] > 0} {
    puts "cts: [llength $bank_gates] bank gates placed at their banks' clock pins"
}

# The banks' clock pins, or their gates, go onto the tap with the
# registers. A macro tree of their own would clock the banks well ahead of
# their registers. The builder taps a bank gate earlier by the gate's delay.
foreach iterm $port_sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $bank_gates} {
        continue
    }
    if {$inst in $bank_gates} {
        unset_dont_touch [get_cells [$inst getName]]
    }
    $iterm disconnect
    $iterm connect $tap_net
}
foreach gate $bank_gates {
    set_dont_touch [get_cells [$gate getName]]
}
repair_design
detailed_placement -max_displacement $max_displacement

# TREE
# The builder works below the tap and on hclk. The trunk and the leaf gates
# stay as they are, and the skew limit keeps it from spending skew on data
# paths.
set hclk_net [[$block findBTerm hclk] getNet]
set tree_nets [list [$tap_net getName] [$hclk_net getName]]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none -max_skew $cts_max_skew

# TRUNK RULE
# The width tables of M6 and M7 allow 0.032 um and then 0.16 um, so a rule of
# twice the width was drawn at the least width without its spacing (written
# as taper). The trunk takes the table's next width and twice the spacing.
create_ndr -name $clock_ndr -spacing {*2} -width $trunk_width
foreach net $trunk_nets {
    assign_ndr -ndr $clock_ndr -net [$net getName]
}
set_net_routing -layers $trunk_layers [lmap net $trunk_nets {$net getName}]
detailed_placement -max_displacement $max_displacement

# REPAIR WITH THE TREE BUILT
# Port budgets count from the mean clock arrival, which the constraints
# take from the tree once it exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_figures cts_tree
repair_timing -setup -setup_margin 0
if {!$hold_alone} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
}
detailed_placement -max_displacement $max_displacement
check_placement -verbose

save_stage cts

# REPORTS
estimate_parasitics -placement
report_clock_figures cts
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_design_area
