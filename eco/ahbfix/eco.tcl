set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $eco_dir]] flow]
set corner_processes {slow SS}
source [file join $flow_dir setup.tcl]

# START
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# The edited nets get their guides on M2 to M4, well clear of the held M7.
set eco_top_layer M4
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# QUERIES
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc base_of {inst} {
    return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ICG)} [base_of $inst]]
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} register
        dict set registers $register $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

# The register's value: the flops hold it inverted on QN, and one inverter
# of QN gives it.
proc register_value {name} {
    set flop [register $name]
    set values {}
    foreach iterm [[pin_net $flop QN] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^INVx} [base_of $inst]]} {
            lappend values [pin_net $inst Y]
        }
    }
    if {[llength $values] != 1} {
        error "eco: [llength $values] inverters of $name, not one"
    }
    return [lindex $values 0]
}

# The other input of a two-input product that holds a net, or "".
proc partner {inst pins net} {
    lassign $pins first second
    if {[pin_net $inst $first] eq $net} {
        return $second
    }
    if {[pin_net $inst $second] eq $net} {
        return $first
    }
    return ""
}

proc complements {first second} {
    foreach {a b} [list $first $second $second $first] {
        set inst [driver $a]
        if {$inst ne "" && [regexp {^INVx} [base_of $inst]] && [pin_net $inst A] eq $b} {
            return 1
        }
    }
    return 0
}

# PENDING WRITE
# held_write takes start_write when a core access starts, through an AO22
# that selects between the start's product and its own value. The start and
# the product's other input are taken from it, so that their AND is
# start_write whatever the synthesis made of the bus states.
set request [register_value u_ahb_regs.request_h]
set held_write [register_value u_ahb_regs.held_write]
set held_mux [driver [pin_net [register u_ahb_regs.held_write] D]]
if {[base_of $held_mux] ne "AO22x1"} {
    error "eco: held_write's next state comes from [base_of $held_mux], not AO22x1"
}
set start ""
foreach {hold_pins load_pins} {{B1 B2} {A1 A2} {A1 A2} {B1 B2}} {
    set not_start_pin [partner $held_mux $hold_pins $held_write]
    if {$not_start_pin eq ""} {
        continue
    }
    set not_start [pin_net $held_mux $not_start_pin]
    foreach pin $load_pins {
        set other [lindex $load_pins [expr {1 - [lsearch $load_pins $pin]}]]
        if {[complements [pin_net $held_mux $pin] $not_start]} {
            set start [pin_net $held_mux $pin]
            set write_term [pin_net $held_mux $other]
        }
    }
}
if {$start eq ""} {
    error "eco: no start and hold products in [$held_mux getName]"
}
puts "eco: start [$start getName], write term [$write_term getName], from [$held_mux getName]"

# The STATUS read takes request_h AND held_write as one product of a
# three-input AND-OR in hrdata_q[1]'s next state.
set status_gates {}
foreach iterm [$request getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^AO33x} [base_of $inst]]} {
        continue
    }
    foreach pins {{A1 A2 A3} {B1 B2 B3}} {
        set nets [lmap pin $pins {pin_net $inst $pin}]
        if {$request in $nets && $held_write in $nets} {
            dict set status_gates [$inst getName] [list $inst $pins]
        }
    }
}
if {[dict size $status_gates] != 1} {
    error "eco: [dict size $status_gates] STATUS products of request_h and held_write, not one"
}
lassign [lindex [dict values $status_gates] 0] status_gate status_pins
set cone {}
set queue [list [pin_net [register {u_ahb_regs.hrdata_q[1]}] D]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set inst [driver $net]
    if {$inst eq "" || [is_register $inst] || [dict exists $cone [$inst getName]]} {
        continue
    }
    dict set cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
if {![dict exists $cone [$status_gate getName]]} {
    error "eco: [$status_gate getName] is not in hrdata_q\[1\]'s next state"
}
puts "eco: STATUS product on [$status_gate getName] pins $status_pins"

# SPARES
# A spare is free while every input sits on its group's tie net and its
# output is open.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName]] || [is_register $inst] || [regexp {^TIE} [base_of $inst]]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
            set free 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict set spares [$inst getName] $inst
    }
}
puts "eco: [dict size $spares] free spare gates"

proc nearest_spare {kind point} {
    lassign $point x y
    set best ""
    set best_distance 1e30
    dict for {name inst} $::spares {
        if {[base_of $inst] ne $kind} {
            continue
        }
        lassign [location_of $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free $kind spare"
    }
    return [list $best [microns $best_distance]]
}

# EDIT
set changed_nets {}
proc touch {net} {
    dict set ::changed_nets [$net getName] $net
}

# update_pending = request_h AND held_write, OR start_write, on a spare
# AO22 next to the STATUS gate, which takes it on both pins of its product.
lassign [nearest_spare AO22x1 [location_of $status_gate]] pending_gate distance
regexp {^spare_(\d+)_} [$pending_gate getName] -> group
$pending_gate setDoNotTouch 0
foreach {pin net} [list A1 $request A2 $held_write B1 $start B2 $write_term] {
    set iterm [$pending_gate findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    touch $tie
    $iterm disconnect
    $iterm connect $net
    touch $net
}
set update_pending [odb::dbNet_create $block ahbfix_update_pending]
[$pending_gate findITerm Y] connect $update_pending
touch $update_pending
foreach pin [lrange $status_pins 1 end] {
    set iterm [$status_gate findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $update_pending
}
if {[lmap pin [lrange $status_pins 1 end] {pin_net $status_gate $pin}] ne [list $update_pending $update_pending]} {
    error "eco: the STATUS product does not take update_pending"
}
puts [format "eco: update_pending on %s (group %s), %.1f um from %s" [$pending_gate getName] $group $distance \
    [$status_gate getName]]

# CORE RESET ON HCLK
# The second flop of the hclk reset synchronizer loses its asynchronous
# clear: its RESETN joins SETN on the tie-high net, so the core reset
# asserts on the AHB-Lite side at an hclk edge.
set second_stage [register u_hclk_core_reset.stage2]
if {![regexp {^DFFASRHQNx} [base_of $second_stage]]} {
    error "eco: u_hclk_core_reset.stage2 is [base_of $second_stage], not DFFASRHQN"
}
set tie_high [pin_net $second_stage SETN]
if {![regexp {^TIEHIx} [base_of [driver $tie_high]]]} {
    error "eco: u_hclk_core_reset.stage2/SETN is not tied high"
}
set clear [$second_stage findITerm RESETN]
set raw_reset [$clear getNet]
touch $raw_reset
touch $tie_high
$clear disconnect
$clear connect $tie_high
puts "eco: u_hclk_core_reset.stage2/RESETN moved from [$raw_reset getName] to [$tie_high getName]"

# ROUTE THE CHANGES
# Every net whose pins changed is routed again whole, and no other.
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $pnr_dir ahbfix_congestion.rpt]
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $pnr_dir ahbfix_drc.rpt] -verbose 1

# HELD LAYERS
# The sign-off configuration holds M7 and V6 as released, so no changed net
# may reach them.
set held_shapes 0
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco: [$net getName] has no route"
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? "" : [[$via getTopLayer] getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer eq "M7"} {
            incr held_shapes
        }
    }
}
if {$held_shapes} {
    error "eco: $held_shapes shapes of the changed nets are on M7 or V6"
}

$pending_gate setDoNotTouch 1
foreach name [dict keys $changed_nets] {
    if {[string match spare_*_low $name]} {
        [dict get $changed_nets $name] setDoNotTouch 1
    }
}
save_stage eco 1

# RECORDS
set report [open [file join $pnr_dir ahbfix_cells.txt] w]
puts $report "role cell master group x_um y_um distance_um"
lassign [$pending_gate getLocation] x y
puts $report [format "update_pending %s %s %s %.3f %.3f %.1f" [$pending_gate getName] \
    [[$pending_gate getMaster] getName] $group [microns $x] [microns $y] $distance]
close $report

set report [open [file join $pnr_dir ahbfix_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $report $name
}
close $report
puts "eco: 1 spare used, [dict size $changed_nets] nets routed again"
