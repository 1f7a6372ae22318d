set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $eco_dir]] flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir scan.tcl]

# START
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix eco_clips

# Fill comes out so that new cells find free sites, and the incremental
# global route follows every edit from here on.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# QUERIES
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc base_of {inst} {
    return [master_base [[$inst getMaster] getName]]
}

proc inverting {base} {
    return [regexp {^(INV|CKINV|NAND|NOR|AOI|OAI)} $base]
}

# Registers go by their RTL names, with the synthesis suffix left off.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [base_of $inst]]} {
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

# An input pin whose value 1 sets the gate's output to 1.
proc forces_one {base pin} {
    if {[regexp {^OR[2-5]x} $base]} {
        return 1
    }
    switch -regexp -- $base {
        {^AO21x}  { return [expr {$pin eq "B"}] }
        {^AO211x} { return [expr {$pin in {B C}}] }
        {^AO221x} { return [expr {$pin eq "C"}] }
        {^AO31x}  { return [expr {$pin eq "B"}] }
    }
    return 0
}

# The carry of slot k is the net that forces the most of its 32 sum flops'
# data inputs to 1.
proc slot_carry {slot} {
    set counts {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set flop [register "u_scatter_add.s8_sum\[[expr {32 * $slot + $bit}]\]"]
        set gate [[driver [pin_net $flop D]] getInst]
        set base [base_of $gate]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [forces_one $base [[$iterm getMTerm] getName]]} {
                dict incr counts [[$iterm getNet] getName]
            }
        }
    }
    set best ""
    set best_count 0
    dict for {name count} $counts {
        if {$count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    if {$best_count < 8} {
        error "eco: no carry found for slot $slot"
    }
    puts "eco: slot $slot carry $best, at $best_count of 32 sum inputs"
    return [$::block findNet $best]
}

# The core reset leaves each synchronizer through gates with one load each.
# The net where it first fans out is the root of its buffer tree, and the
# parity of inverting gates on the way gives its polarity.
proc reset_tree {register} {
    set net [pin_net [register $register] QN]
    set active_high 1
    while {[llength [$net getITerms]] == 2} {
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
        if {[inverting [base_of $load]]} {
            set active_high [expr {!$active_high}]
        }
        set net [pin_net $load Y]
    }
    set tree {}
    set queue [list $net $active_high]
    while {[llength $queue]} {
        set queue [lassign $queue net high]
        lappend tree $net $high
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [base_of $inst]]} {
                lappend queue [pin_net $inst Y] [expr {[inverting [base_of $inst]] ? !$high : $high}]
            }
        }
    }
    return $tree
}

# Each AHB-Lite input is read behind its port buffer.
proc port_input {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [base_of [[lindex $loads 0] getInst]]]} {
        return [pin_net [[lindex $loads 0] getInst] Y]
    }
    return $net
}

# A clock net is classed by the gate that it comes from (by that gate's
# enable, traced through buffers and inverter pairs to the gate that makes
# it) or by the port that drives it.
proc enable_source {net} {
    set inverted 0
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "" || ![regexp {^(BUF|HB|INV)} [base_of [$iterm getInst]]]} {
            return "[$net getName] [expr {$inverted ? "inverted" : "true"}]"
        }
        if {[inverting [base_of [$iterm getInst]]]} {
            set inverted [expr {!$inverted}]
        }
        set net [pin_net [$iterm getInst] A]
    }
}

proc clock_class {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        set base [base_of $inst]
        if {[string match ICG* $base]} {
            return "gate [enable_source [pin_net $inst ENA]]"
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $base]} {
            return ""
        }
        set net [pin_net $inst A]
    }
    return ""
}

# A leaf takes a new flop only if it clocks registers and nothing else.
proc registers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && !([regexp {^(SDF|DFF)} [base_of [$iterm getInst]]]
                                        && [[$iterm getMTerm] getName] eq "CLK")} {
            return 0
        }
    }
    return 1
}

set leaf_nets {}
foreach inst [dict values $registers] {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $leaf_nets [$net getName]] && [registers_only $net]} {
        dict set leaf_nets [$net getName] [list $net [clock_class $net]]
    }
}

# The nearest leaf is the one with a clock pin nearest to the new flop, so
# that the added wire is short and the leaf's slew and arrival hold.
proc nearest_leaf {class x y} {
    set best ""
    set best_distance 1e30
    dict for {name entry} $::leaf_nets {
        lassign $entry net leaf_class
        if {$leaf_class ne $class} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [dict exists $::is_new [[$iterm getInst] getName]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf of class $class"
    }
    return $best
}

# The write stage's update (valid and back) is formed by one gate from the
# QN outputs of valid[8] and back[8]. That gate lies on the row counter's
# path, so the tap is taken behind an inverter on its output where there is
# one. The result is a pair of the net and whether it is active high.
proc write_update {} {
    set valid_n [pin_net [register {u_pass_control.valid[8]}] QN]
    set back_n [pin_net [register {u_pass_control.back[8]}] QN]
    foreach iterm [$valid_n getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(OR2|NOR2)x} [base_of $gate]]} {
            continue
        }
        set inputs {}
        foreach input [$gate getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs [[$input getNet] getName]
            }
        }
        if {[lsort $inputs] ne [lsort [list [$valid_n getName] [$back_n getName]]]} {
            continue
        }
        set output [pin_net $gate Y]
        set high [string match NOR* [base_of $gate]]
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [regexp {^INVx} [base_of [$load getInst]]]} {
                return [list [pin_net [$load getInst] Y] [expr {!$high}]]
            }
        }
        return [list $output $high]
    }
    error "eco: no write-stage update gate on valid\[8\] and back\[8\]"
}

# TAPS
set carries {}
for {set slot 0} {$slot < 16} {incr slot} {
    lappend carries [slot_carry $slot]
}
set write_update [write_update]
set core_reset [reset_tree u_core_reset.stage2]
set bus_core_reset [reset_tree u_hclk_core_reset.stage2]
set clip_class [clock_class [pin_net [register {u_scatter_add.s8_sum[0]}] CLK]]
set counter_class "port $clock_port"
if {[clock_class [pin_net [register {u_pass_control.rows[0]}] CLK]] ne $counter_class} {
    error "eco: the counters are not on the ungated $clock_port"
}
puts "eco: clip flags on $clip_class, counter on $counter_class"

# NEW LOGIC
set new_insts {}
set changed_nets {}

proc new_net {name} {
    set net [odb::dbNet_create $::block "${::eco_prefix}_$name"]
    if {$net eq "NULL"} {
        error "eco: net ${::eco_prefix}_$name exists"
    }
    $net setSigType SIGNAL
    return $net
}

proc touch {net} {
    dict set ::changed_nets [$net getName] $net
}

# Connects the pins given as name and net pairs, and gives the output a new
# net unless one is given.
proc add_cell {master name pins {output ""}} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    if {$output eq ""} {
        set output [new_net [regsub -all {[^A-Za-z0-9_]} $name _]]
    }
    set out_pin [expr {[string match SDF* $master] ? "QN" : "Y"}]
    [$inst findITerm $out_pin] connect $output
    touch $output
    lappend ::new_insts $inst
    return $output
}

proc gate {master name args} {
    set pins {}
    foreach pin {A B C D} net $args {
        if {$net ne ""} {
            lappend pins $pin $net
        }
    }
    return [add_cell $master "${::eco_prefix}_$name" $pins]
}

# Moves a flop's data input behind a new gate whose inputs include the old net.
proc reroute_data {flop new_net} {
    set iterm [$flop findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    touch $new_net
}

# CLIP FLAGS
set flag_n {}
for {set slot 0} {$slot < 16} {incr slot} {
    lappend flag_n [add_cell SDFHx1 "u_scatter_add.s8_clip\\\[$slot\\\]\$_DFF_P_" [list D [lindex $carries $slot]]]
}
set clip_flops [lrange $new_insts 0 15]

# WRITE QUALIFIER
set none_group {}
for {set group 0} {$group < 4} {incr group} {
    lappend none_group [gate AND4x1 no_clip_$group {*}[lrange $flag_n [expr {4 * $group}] [expr {4 * $group + 3}]]]
}
set no_clip [gate AND4x1 no_clip {*}$none_group]
lassign $write_update update_net update_high
if {$update_high} {
    set update_net [gate INVx1 write_update_n $update_net]
}
set no_count [gate OR2x2 no_count $no_clip $update_net]

# COUNTER
# Bits are held inverted on QN. Each group of four takes its carry from a
# ripple of group ORs, and each bit adds it under the core reset.
set count_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend count_nets [new_net count_$bit]
}
set counter_flops {}
set reset_gates {}
set carry_in $no_count
for {set group 0} {$group < 8} {incr group} {
    set bits [lrange $count_nets [expr {4 * $group}] [expr {4 * $group + 3}]]
    lassign $bits n0 n1 n2 n3
    set base [expr {4 * $group}]
    set sums {}
    lappend sums [gate XNOR2x1 sum_$base $n0 $carry_in]
    set carry [gate NOR2x1 carry_[expr {$base + 1}] $carry_in $n0]
    lappend sums [gate XOR2x1 sum_[expr {$base + 1}] $n1 $carry]
    set carry [gate NOR3x1 carry_[expr {$base + 2}] $carry_in $n0 $n1]
    lappend sums [gate XOR2x1 sum_[expr {$base + 2}] $n2 $carry]
    set carry_n [gate OR4x1 carry_[expr {$base + 3}] $carry_in $n0 $n1 $n2]
    lappend sums [gate XNOR2x1 sum_[expr {$base + 3}] $n3 $carry_n]
    foreach sum $sums offset {0 1 2 3} {
        set bit [expr {$base + $offset}]
        set next [gate NOR2x1 next_$bit "" $sum]
        lappend reset_gates [lindex $new_insts end]
        add_cell SDFHx1 "u_pass_control.clips\\\[$bit\\\]\$_DFF_P_" [list D $next] [lindex $count_nets $bit]
        lappend counter_flops [lindex $new_insts end]
    }
    if {$group < 7} {
        set group_n [gate OR4x1 group_$group {*}$bits]
        set carry_in [gate OR2x2 carry_in_[expr {$group + 1}] $carry_in $group_n]
    }
}

# READ MUX
# Word 5 is read when the core state is TAKEN (1), the access is a read and
# taken_word is 5. The old read mux gives 0 for that word.
foreach name {taken_word[0] taken_word[1] taken_word[2] taken_word[3] taken_word[4] taken_word[5] core_state[0] core_state[1] taken_write} {
    dict set read_n $name [pin_net [register u_ahb_regs.$name] QN]
}
set zeros_low [gate AND3x1 word5_zeros_low [dict get $read_n taken_word\[1\]] [dict get $read_n taken_word\[3\]] \
    [dict get $read_n taken_word\[4\]]]
set zeros_high [gate AND3x1 word5_zeros_high [dict get $read_n taken_word\[5\]] [dict get $read_n core_state\[1\]] \
    [dict get $read_n taken_write]]
set ones [gate NOR3x1 word5_ones [dict get $read_n taken_word\[0\]] [dict get $read_n taken_word\[2\]] \
    [dict get $read_n core_state\[0\]]]
set not_word5 [gate NAND3x1 word5_n $zeros_low $zeros_high $ones]
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "u_ahb_regs.read_data\[$bit\]"]
    set value [gate NOR2x1 clips_read_$bit [lindex $count_nets $bit] $not_word5]
    reroute_data $flop [gate OR2x2 read_data_$bit [pin_net $flop D] $value]
}

# BUS DECODE
# A transfer to 0x14 outside either reset takes the path of a read-only
# core word: READ_WAIT for a read, IDLE for a write, with ready and response
# to suit. Every other case keeps the old next state.
foreach port {ahb_hsel ahb_hready ahb_htrans[1] ahb_hwrite ahb_hresetn ahb_hsize[0] ahb_hsize[1] ahb_hsize[2]
              ahb_haddr[0] ahb_haddr[1] ahb_haddr[2] ahb_haddr[3] ahb_haddr[4] ahb_haddr[5] ahb_haddr[6] ahb_haddr[7]} {
    dict set bus $port [port_input $port]
}
set bus_state_n1 [pin_net [register {u_ahb_regs.bus_state[1]}] QN]
set bus_state_n2 [pin_net [register {u_ahb_regs.bus_state[2]}] QN]
set transfer [gate AND4x1 clips_transfer [dict get $bus ahb_hsel] [dict get $bus ahb_hready] [dict get $bus ahb_htrans\[1\]] \
    [dict get $bus ahb_haddr\[2\]]]
set ones_ok [gate AND4x1 clips_ones [dict get $bus ahb_haddr\[4\]] [dict get $bus ahb_hsize\[1\]] [dict get $bus ahb_hresetn] ""]
set bus_reset_gate [lindex $new_insts end]
set zeros_word [gate OR4x1 clips_zeros_word {*}[lmap bit {3 5 6 7} {dict get $bus ahb_haddr\[$bit\]}]]
set zeros_size [gate OR4x1 clips_zeros_size [dict get $bus ahb_haddr\[0\]] [dict get $bus ahb_haddr\[1\]] \
    [dict get $bus ahb_hsize\[0\]] [dict get $bus ahb_hsize\[2\]]]
set default_state [gate XNOR2x1 clips_default_state $bus_state_n1 $bus_state_n2]
set zeros_ok [gate NOR2x1 clips_zeros $zeros_word $zeros_size]
set match_part [gate AND3x1 clips_match_part $transfer $ones_ok $default_state]
set match [gate AND2x2 clips_match $match_part $zeros_ok]
set keep [gate NAND2x1 clips_keep $match_part $zeros_ok]
set to_read [gate NOR2x1 clips_to_read $keep [dict get $bus ahb_hwrite]]
set to_write [gate AND2x2 clips_to_write $match [dict get $bus ahb_hwrite]]
foreach {name master other} {bus_state[0] AO21x1 to_read bus_state[1] AO21x1 to_read bus_state[2] AND2x2 ""
                             hresp_q AND2x2 "" hreadyout_q AO21x1 to_write} {
    set flop [register u_ahb_regs.$name]
    set old [pin_net $flop D]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    if {$master eq "AO21x1"} {
        set new [add_cell AO21x1 ${eco_prefix}_next_$label [list A1 $old A2 $keep B [set $other]]]
    } else {
        set new [gate AND2x2 next_$label $old $keep]
    }
    reroute_data $flop $new
}

# INITIAL PLACEMENT
# Each new cell starts at the mean of the centres of its nets' other pins,
# taken over release 1.0 cells first and then over placed new cells too.
proc net_centre {net skip} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip || ([dict exists $::is_new [$inst getName]] && ![dict exists $::start [$inst getName]])} {
            continue
        }
        if {[dict exists $::start [$inst getName]]} {
            lassign [dict get $::start [$inst getName]] x y
        } else {
            lassign [$inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc cell_centre {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set centre [net_centre $net $inst]
        if {$centre ne ""} {
            set sum_x [expr {$sum_x + [lindex $centre 0]}]
            set sum_y [expr {$sum_y + [lindex $centre 1]}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set is_new {}
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set start {}
for {set pass 0} {$pass < 6} {incr pass} {
    set placed {}
    foreach inst $new_insts {
        set centre [cell_centre $inst]
        if {$centre ne ""} {
            dict set placed [$inst getName] $centre
        }
    }
    set start $placed
}
foreach inst $new_insts {
    if {![dict exists $start [$inst getName]]} {
        error "eco: no place found for [$inst getName]"
    }
    $inst setLocation {*}[dict get $start [$inst getName]]
    $inst setPlacementStatus PLACED
}

# RESETS
# Each reset input takes the tree net of its polarity nearest to the gate.
proc nearest_reset {tree active_high inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach {net high} $tree {
        if {$high != $active_high} {
            continue
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            continue
        }
        lassign [[$iterm getInst] getLocation] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no reset net for [$inst getName]"
    }
    return $best
}

foreach inst $reset_gates {
    set net [nearest_reset $core_reset 1 $inst]
    [$inst findITerm A] connect $net
    touch $net
}
set net [nearest_reset $bus_core_reset 0 $bus_reset_gate]
[$bus_reset_gate findITerm D] connect $net
touch $net

# LEGAL PLACEMENT
# Release 1.0 cells are locked until the route is done, since the repairs
# also shift neighbouring cells to make room unless they are locked.
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

proc place_new_cells {} {
    detailed_placement
}
place_new_cells

# CLOCKS
foreach inst $clip_flops {
    set net [nearest_leaf $clip_class {*}[$inst getLocation]]
    [$inst findITerm CLK] connect $net
    touch $net
}
foreach inst $counter_flops {
    set net [nearest_leaf $counter_class {*}[$inst getLocation]]
    [$inst findITerm CLK] connect $net
    touch $net
}

# SCAN
# The chains are traced from their inputs through buffers and inverters.
proc next_in_chain {net} {
    set queue [list $net]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set base [base_of $inst]
            if {[string match SDF* $base] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $base]} {
                lappend queue [pin_net $inst Y]
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: scan path from [$net getName] reaches [llength $found] stages"
    }
    return [lindex $found 0]
}

proc trace_chains {} {
    set chains {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set net [[$::block findBTerm "$::scan_in_port\[$chain\]"] getNet]
        set members {}
        while {1} {
            set stage [next_in_chain $net]
            if {[string match *dbBTerm* $stage] || [catch {$stage getMaster}]} {
                break
            }
            lappend members $stage
            if {[llength $members] > 2000} {
                error "eco: chain $chain does not end"
            }
            set net [pin_net $stage QN]
        }
        dict set chains $chain $members
    }
    return $chains
}

set chains [trace_chains]
set chain_of {}
set chain_clock {}
set chain_index 0
foreach {clock count} $scan_chain_clocks {
    for {set index 0} {$index < $count} {incr index} {
        dict set chain_clock $chain_index $clock
        incr chain_index
    }
}
dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] ne $clock_port} {
        continue
    }
    foreach inst $members {
        if {![regexp {\.stage[12]} [$inst getName]] && ![is_excluded [$inst getName]]} {
            dict set chain_of [$inst getName] [list $inst $chain]
        }
    }
}

# Each new flop goes into the chain just ahead of a plain chain flop on clk,
# taking over that flop's scan input net. The nearest one on the same clock
# leaf is taken, so that the path into the new flop keeps the hold margin of
# the path that it replaces, and the nearest one of any leaf otherwise.
set joined {}
foreach inst [concat $clip_flops $counter_flops] {
    lassign [$inst getLocation] x y
    set leaf [pin_net $inst CLK]
    set best ""
    set best_distance 1e30
    foreach same_leaf {1 0} {
        dict for {name entry} $chain_of {
            set other [lindex $entry 0]
            if {$same_leaf && [pin_net $other CLK] ne $leaf} {
                continue
            }
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best $entry
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            break
        }
    }
    lassign $best next chain
    set scan_input [$next findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect [pin_net $next SE]
    $scan_input connect [pin_net $inst QN]
    touch $previous
    touch [pin_net $next SE]
    dict lappend joined $chain [$inst getName]
}
dict for {chain names} $joined {
    puts "eco: chain $chain takes [llength $names] new flops"
}

# ROUTE THE CHANGES
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $pnr_dir eco_congestion.rpt]

# TIMING REPAIR
# Release 1.0 cells and nets are marked untouchable, so the repairs size and
# buffer only the new logic.
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![string match ${eco_prefix}_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
        dict set is_new [$inst getName] 1
        lappend new_insts $inst
    }
}
place_new_cells
global_route -end_incremental -congestion_report_file [file join $pnr_dir eco_congestion_repair.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# FILL AND DETAILED ROUTE
filler_placement $fill_cells
check_placement -verbose
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $pnr_dir eco_route_drc.rpt] -verbose 1
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
save_stage route 1

# NEW PATHS
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
set new_pins [get_pins -of_objects [get_cells [lmap inst $new_insts {$inst getName}]]]
report_checks -path_delay max -corner slow -through $new_pins -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -through $new_pins -group_path_count 5 -digits 1

# RECORDS
set chains [trace_chains]
set report [open [file join $pnr_dir scan_chains.txt] w]
puts $report "chain clock length first last"
dict for {chain members} $chains {
    puts $report "$chain [dict get $chain_clock $chain] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report

set report [open [file join $pnr_dir eco_cells.txt] w]
puts $report "cell master x_um y_um"
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

set report [open [file join $pnr_dir eco_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
    puts $report $name
}
close $report
puts "eco: [llength $new_insts] cells added, [dict size $changed_nets] nets changed"
