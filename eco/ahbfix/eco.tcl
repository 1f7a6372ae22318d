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

# READ DATA LOAD
# read_data loads when the core takes a read. The load is one AND2 of
# taken_write's QN and the state decode, fanned out through inverters to
# the D gates of all 32 flops.
proc root_of {net} {
    set inst [driver $net]
    while {$inst ne "" && [regexp {^(INV|BUF)x} [base_of $inst]]} {
        set inst [driver [pin_net $inst A]]
    }
    return $inst
}

set load_roots {}
for {set bit 0} {$bit < 32} {incr bit} {
    set gate [driver [pin_net [register "u_ahb_regs.read_data\[$bit\]"] D]]
    set roots {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            set root [root_of [$iterm getNet]]
            if {$root ne ""} {
                lappend roots [$root getName]
            }
        }
    }
    set load_roots [expr {$bit == 0 ? [lsort -unique $roots] : [lmap name $load_roots {
        expr {$name in $roots ? $name : [continue]}
    }]}]
}
set load_roots [lmap name $load_roots {
    expr {[regexp {^(SDF|DFF)} [base_of [$block findInst $name]]] ? [continue] : $name}
}]
if {[llength $load_roots] != 1} {
    error "eco: the read data's load comes from [llength $load_roots] gates, not one"
}
set load_gate [$block findInst [lindex $load_roots 0]]
set not_taken_write [pin_net [register u_ahb_regs.taken_write] QN]
set decode_pin [partner $load_gate {A B} $not_taken_write]
if {![regexp {^AND2x} [base_of $load_gate]] || $decode_pin eq ""} {
    error "eco: [$load_gate getName] ([base_of $load_gate]) is not an AND2 of taken_write's QN"
}
set decode [pin_net $load_gate $decode_pin]
puts "eco: read data load on [$load_gate getName], state decode [$decode getName] on $decode_pin"

# core_rst_n is the scan mux of u_core_reset: scan_mode and rst_n, or
# scan_mode low and the second flop, whose QN a NOR2 with scan_mode inverts.
set scan_mode [$block findNet scan_mode]
set core_reset ""
foreach iterm [[pin_net [register u_core_reset.stage2] QN] getITerms] {
    set nor [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^NOR2x} [base_of $nor]] || [partner $nor {A B} $scan_mode] eq ""} {
        continue
    }
    foreach load [[pin_net $nor Y] getITerms] {
        set mux [$load getInst]
        if {[regexp {^AO21x} [base_of $mux]] && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "B"
            && [partner $mux {A1 A2} $scan_mode] ne ""} {
            set core_reset [pin_net $mux Y]
        }
    }
}
if {$core_reset eq ""} {
    error "eco: no scan mux of u_core_reset.stage2"
}
puts "eco: core_rst_n on [$core_reset getName]"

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

# Takes the nearest free spare of a kind, moves the named inputs off their
# tie and drives a new net. The others stay on the tie.
set used {}
proc use_spare {role kind near inputs} {
    global block
    lassign [nearest_spare $kind [location_of $near]] inst distance
    dict unset ::spares [$inst getName]
    regexp {^spare_(\d+)_} [$inst getName] -> group
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        touch $tie
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    set output [odb::dbNet_create $block ahbfix_$role]
    [$inst findITerm Y] connect $output
    touch $output
    lappend ::used [list $role $inst $group $distance]
    puts [format "eco: %s on %s (group %s), %.1f um from %s" $role [$inst getName] $group $distance [$near getName]]
    return $output
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# update_pending = request_h AND held_write, OR start_write, next to the
# STATUS gate, which takes it on both pins of its product.
set update_pending [use_spare update_pending AO22x1 $status_gate \
    [list A1 $request A2 $held_write B1 $start B2 $write_term]]
foreach pin [lrange $status_pins 1 end] {
    rewire $status_gate $pin $update_pending
}
if {[lmap pin [lrange $status_pins 1 end] {pin_net $status_gate $pin}] ne [list $update_pending $update_pending]} {
    error "eco: the STATUS product does not take update_pending"
}

# The read data loads only out of core reset: the state decode goes through
# a spare AO22 with core_rst_n, whose second product stays on the tie.
set decode_in_run [use_spare load_out_of_reset AO22x1 $load_gate [list A1 $decode A2 $core_reset]]
rewire $load_gate $decode_pin $decode_in_run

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
# The sign-off configuration holds M7 and V6 as released.
source [file join [file dirname $eco_dir] held_layers.tcl]
clear_held_layers [dict values $changed_nets] {M7} [file join $pnr_dir ahbfix_drc.rpt]

foreach entry $used {
    [lindex $entry 1] setDoNotTouch 1
}
foreach name [dict keys $changed_nets] {
    if {[string match spare_*_low $name]} {
        [dict get $changed_nets $name] setDoNotTouch 1
    }
}
save_stage eco 1

# RECORDS
set report [open [file join $pnr_dir ahbfix_cells.txt] w]
puts $report "role cell master group x_um y_um distance_um"
foreach entry $used {
    lassign $entry role inst group distance
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %s %s %.3f %.3f %.1f" $role [$inst getName] [[$inst getMaster] getName] $group \
        [microns $x] [microns $y] $distance]
}
close $report

set report [open [file join $pnr_dir ahbfix_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $report $name
}
close $report
puts "eco: [llength $used] spares used, [dict size $changed_nets] nets routed again"
