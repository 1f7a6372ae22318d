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

# The edited nets get their guides on the lower layers. The detailed router
# may still step up a layer or two to reach them, and the frozen layers of
# the sign-off configuration hold whatever it must leave alone.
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

# COUNTER
# The count is held inverted on QN. Its cone is every gate between the
# registers and the count's data inputs.
set count_flops {}
set count_n {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_pass_control.clips\[$bit\]"]
    lappend count_flops $flop
    lappend count_n [pin_net $flop QN]
}

set cone {}
set queue [lmap flop $count_flops {pin_net $flop D}]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set inst [driver $net]
    if {$inst eq "" || [is_register $inst] || [dict exists $cone [$inst getName]]} {
        continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
puts "eco: the count's next state is [dict size $cone] gates deep in all"

# The count bits behind a net, when only OR gates lie between it and the
# count's QN pins, and an empty list otherwise.
proc or_leaves {net} {
    set bit [lsearch -exact $::count_n $net]
    if {$bit >= 0} {
        return [list $bit]
    }
    set inst [driver $net]
    if {$inst eq "" || ![regexp {^OR[2-5]x} [base_of $inst]]} {
        return {}
    }
    set bits {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set leaves [or_leaves [$iterm getNet]]
            if {$leaves eq {}} {
                return {}
            }
            lappend bits {*}$leaves
        }
    }
    return [lsort -integer -unique $bits]
}

# LOW CARRY
# The incrementer ripples its carries through OR gates of the count's QN
# pins. The one that covers bits 0 to 20 is the complement of the carry into
# bit 21. It settles about 70 ps before the one of bits 0 to 23, which was
# too late for the hold gate, and 120 ps before the carry into bit 31.
set low_top 20
set low_bits {}
for {set bit 0} {$bit <= $low_top} {incr bit} {
    lappend low_bits $bit
}
set low_carry_n ""
dict for {name inst} $cone {
    if {[regexp {^OR[2-5]x} [base_of $inst]] && [or_leaves [pin_net $inst Y]] eq $low_bits} {
        if {$low_carry_n ne ""} {
            error "eco: two nets carry bits 0 to $low_top"
        }
        set low_carry_n [pin_net $inst Y]
    }
}
if {$low_carry_n eq ""} {
    error "eco: no OR of bits 0 to $low_top in the incrementer"
}
puts "eco: bits 0 to $low_top ORed on [$low_carry_n getName], by [[driver $low_carry_n] getName]"

# CLIPPED WRITE
# The stage-10 valid and back flags meet in one OR of their QN pins, which
# is low on a back write. The count's hold gate takes that net on two pins,
# as the first product of its AND-OR, and an inverter of it gives the write.
set valid_n [pin_net [register "u_pass_control.valid\[10\]"] QN]
set back_n [pin_net [register "u_pass_control.back\[10\]"] QN]
set no_writes {}
foreach iterm [$valid_n getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^OR2x} [base_of $inst]]
        && [pin_net $inst A] in [list $valid_n $back_n] && [pin_net $inst B] in [list $valid_n $back_n]} {
        lappend no_writes [pin_net $inst Y]
    }
}
if {[llength $no_writes] != 1} {
    error "eco: [llength $no_writes] ORs of the stage-10 valid and back flags, not one"
}
set no_write [lindex $no_writes 0]

set hold_gates {}
set writes {}
foreach iterm [$no_write getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[regexp {^INVx} [base_of $inst]]} {
        lappend writes [pin_net $inst Y]
    }
    if {[dict exists $cone [$inst getName]] && [regexp {^AO33x} [base_of $inst]]
        && [pin_net $inst A2] eq $no_write && [pin_net $inst A3] eq $no_write} {
        dict set hold_gates [$inst getName] $inst
    }
}
if {[dict size $hold_gates] != 1 || [llength $writes] != 1} {
    error "eco: [dict size $hold_gates] hold gates and [llength $writes] write inverters, not one each"
}
set hold_gate [lindex [dict values $hold_gates] 0]
set write [lindex $writes 0]
puts "eco: hold gate [$hold_gate getName] ([base_of $hold_gate]), write [$write getName], no write [$no_write getName]"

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

# The free spare of a kind nearest to a point, with its Manhattan distance
# in microns.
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
        return ""
    }
    return [list $best [microns $best_distance]]
}

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [location_of $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# EDIT
set changed_nets {}
set used {}

proc touch {net} {
    dict set ::changed_nets [$net getName] $net
}

# Takes the nearest free spare of a kind to the cells that its nets join,
# moves the named inputs off their tie and drives a new net. The others stay
# on the tie. The flag is cleared on the spare and its tie net only.
#
# Choices give each kind that may serve with its inputs, in order of
# preference. A later kind is taken only where the earlier ones are more
# than 20 um away.
proc use_spare {role choices near} {
    global block
    set point [centre $near]
    foreach {kind inputs} $choices {
        set nearest [nearest_spare $kind $point]
        if {$nearest ne "" && ([lindex $nearest 1] <= 20.0 || $kind eq [lindex $choices end-1])} {
            break
        }
    }
    if {$nearest eq ""} {
        error "eco: no free spare for $role"
    }
    lassign $nearest inst distance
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
    set output [odb::dbNet_create $block clipsat_$role]
    [$inst findITerm Y] connect $output
    touch $output
    lappend ::used [list $role $inst $group $distance]
    puts [format "eco: %s on %s (group %s), %.1f um from the cells it joins" $role [$inst getName] $group $distance]
    return [list $output $inst]
}

# HIGH DETECT
# Bits 21 to 31 go in three groups, 21 to 24, 25 to 28 and 29 to 31. A NOR2
# of two QN pins is high when both bits are ones (an AOI22 with its inputs
# paired serves as one where no NOR2 is near), an inverter of a QN pin
# gives a lone bit, and a NAND2 of the two leaves each group's net high
# while any of its bits is low.
set groups_n {}
set group_insts {}
foreach {first last} {21 24 25 28 29 31} {
    set parts {}
    set part_insts {}
    for {set bit $first} {$bit <= $last} {incr bit 2} {
        set flops [list [lindex $count_flops $bit]]
        if {$bit < $last} {
            lappend flops [lindex $count_flops [expr {$bit + 1}]]
            set low_n [lindex $count_n $bit]
            set high_n [lindex $count_n [expr {$bit + 1}]]
            lassign [use_spare ones_$bit [list NOR2x1 [list A $low_n B $high_n] \
                AOI22x1 [list A1 $low_n A2 $low_n B1 $high_n B2 $high_n]] $flops] net inst
        } else {
            lassign [use_spare one_$bit [list INVx2 [list A [lindex $count_n $bit]]] $flops] net inst
        }
        lappend parts $net
        lappend part_insts $inst
    }
    lassign [use_spare not_ones_$first [list NAND2x1 [list A [lindex $parts 0] B [lindex $parts 1]]] $part_insts] \
        net inst
    lappend groups_n $net
    lappend group_insts $inst
}

# HOLD
# The hold gate's first product was the core reset and no write, twice. Its
# two inputs now take no write or bits 0 to 24 all ones, and no write or
# bits 25 to 31 all ones, so the product also holds a full count. The low
# carry, the late input, passes only the new OAI22, on its fastest pin, A1.
# The first OAI22 leaves B2 on its tie and the second A2.
set write_inst [driver $write]
set low_carry_inst [driver $low_carry_n]
lassign [use_spare hold_low [list OAI22x1 [list A1 $low_carry_n A2 [lindex $groups_n 0] B1 $write]] \
    [list $write_inst $low_carry_inst [lindex $group_insts 0] $hold_gate]] hold_low hold_low_inst
lassign [use_spare hold_high [list OAI22x1 [list A1 $write B1 [lindex $groups_n 1] B2 [lindex $groups_n 2]]] \
    [list $write_inst {*}[lrange $group_insts 1 2] $hold_gate]] hold_high hold_high_inst

foreach {pin net} [list A2 $hold_low A3 $hold_high] {
    set iterm [$hold_gate findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
touch $no_write

# ROUTE THE CHANGES
# Every net whose pins changed is routed again whole, and no other.
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $pnr_dir eco_congestion.rpt]
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $pnr_dir eco_drc.rpt] -verbose 1

# HELD LAYERS
# The router may still take a changed net up to a held layer, which the
# sign-off configuration holds as released.
set held_layers {M7}
source [file join [file dirname $eco_dir] held_layers.tcl]
clear_held_layers [dict values $changed_nets] $held_layers [file join $pnr_dir eco_drc.rpt]

# The used spares and their tie nets are held again, as every spare was.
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
file copy -force [file join [file dirname $::env(ECO_START)] scan_chains.txt] [file join $pnr_dir scan_chains.txt]

set report [open [file join $pnr_dir eco_cells.txt] w]
puts $report "role cell master group x_um y_um distance_um"
foreach entry $used {
    lassign $entry role inst group distance
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %s %s %.3f %.3f %.1f" $role [$inst getName] [[$inst getMaster] getName] $group \
        [microns $x] [microns $y] $distance]
}
close $report

set report [open [file join $pnr_dir eco_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $report $name
}
close $report
puts "eco: [llength $used] spares used, [dict size $changed_nets] nets routed again"
