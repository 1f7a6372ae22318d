# usage: CHECK_DIR=DIR openroad -no_splash -exit scripts/check_floorplan.tcl
# DIR holds place.def and floorplan.txt of one layout.

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]
source [file join $root flow banks.tcl]
source [file join $root flow scan.tcl]

set check_dir $::env(CHECK_DIR)
set tech_lef [file join $::env(TECH_DIR) asap7_tech_7m.lef]
set lef_dir [file join $::env(PLATFORM_DIR) lef]
set failures 0
set pnr_dir $check_dir

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# TECHNOLOGY
set channel [open $tech_lef r]
set tech_text [read $channel]
close $channel
set upper {}
foreach layer {M8 M9 V7 V8} {
    if {[regexp -line "^LAYER $layer\\s*\$" $tech_text]} {
        lappend upper $layer
    }
}
if {[llength $upper]} {
    fail "technology LEF still defines [join $upper {, }]"
} else {
    pass "technology LEF has no M8, M9, V7 or V8"
}
if {$max_routing_layer ne "M7"} {
    fail "routing reaches $max_routing_layer, not M7"
}

read_lef $tech_lef
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir $image_bank_master.lef]
read_lef [file join $lef_dir $correction_bank_master.lef]
read_def [file join $check_dir place.def]
set block [ord::get_db_block]

# UTILIZATION
set figures {}
if {[file exists [file join $check_dir floorplan.txt]]} {
    set channel [open [file join $check_dir floorplan.txt] r]
    foreach {key value} [read $channel] {
        dict set figures $key $value
    }
    close $channel
}
set core [$block getCoreArea]
if {![dict exists $figures start_utilization]} {
    fail "no starting utilization recorded"
} elseif {$outline_def eq "" && ![llength $fixed_outline] && abs([dict get $figures start_utilization] - 0.48) > 0.01} {
    fail [format "starting utilization %.1f%%, not 48%%" [expr {100 * [dict get $figures start_utilization]}]]
} else {
    pass [format "starting utilization %.1f%%" [expr {100 * [dict get $figures start_utilization]}]]
}

# A layout that takes a released outline keeps that die and core, so its
# utilization is reported rather than held to the starting figure.
if {$outline_def ne ""} {
    source [file join $root flow outline.tcl]
    set outline [def_outline $outline_def]
    set die [$block getDieArea]
    foreach {name box} [list die $die core $core] {
        set here [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [microns $value]}]
        set there [lmap value [dict get $outline $name] {format %.3f $value}]
        if {$here ne $there} {
            fail "$name $here differs from $there of $outline_def"
        } else {
            pass "$name $here as in $outline_def"
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER}} {
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    pass [format "utilization %.1f%% after placement, cells, taps and banks over the core" \
        [expr {100 * $used / ([microns [$core dx]] * [microns [$core dy]])}]]
}
# A level with a fixed slot keeps that die and core, and its utilization at
# the start, after placement and on the final layout is reported.
proc area_of_components {path} {
    set channel [open $path r]
    set inside 0
    set used 0.0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp {^COMPONENTS \d+ ;} $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {![regexp {^\s*- \S+ (\S+)} $line -> master]} {
            continue
        }
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            close $channel
            error "no master $master for a component of $path"
        }
        if {[$cell getType] ni {CORE_SPACER}} {
            set used [expr {$used + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
        }
    }
    close $channel
    if {!$inside} {
        error "no components in $path"
    }
    return $used
}

if {[llength $fixed_outline]} {
    lassign $fixed_outline die_width die_height core_x0 core_y0 core_x1 core_y1
    set die [$block getDieArea]
    foreach {name box want} [list die $die [list 0 0 $die_width $die_height] core $core [list $core_x0 $core_y0 $core_x1 $core_y1]] {
        set here [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [microns $value]}]
        set there [lmap value $want {format %.3f $value}]
        if {$here ne $there} {
            fail "$name $here differs from the slot's $there"
        } else {
            pass "$name $here as the slot gives"
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER}} {
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    pass [format "utilization %.1f%% after placement, cells, taps and banks over the core" [expr {100 * $used / $core_area}]]
    set final_def [file join $check_dir projector.def]
    if {[file exists $final_def]} {
        pass [format "utilization %.1f%% on the final layout, fill left out" [expr {100 * [area_of_components $final_def] / $core_area}]]
    } else {
        puts "note final utilization not reported, since $check_dir holds no final DEF"
    }
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.02} {
    fail [format "core aspect %.3f, not %.2f" $aspect $core_aspect]
} else {
    pass [format "core aspect %.3f" $aspect]
}

# MACROS
# Bank 2r stands MY and 2r+1 R0; groups 0 and 1 in the north band, 2 and 3
# in the south. Image banks 0 and 2 stand MY on the west edge, 1 and 3 R0 on
# the east edge.
set image_banks [find_bank $image_bank_master g_image_bank]
set correction_banks [find_bank $correction_bank_master g_correction_bank]
if {[dict size $image_banks] != 4 || [dict size $correction_banks] != 8} {
    fail "found [dict size $image_banks] image banks and [dict size $correction_banks] correction banks"
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {index inst} $correction_banks {
    set want [expr {$index % 2 ? "R0" : "MY"}]
    set box [$inst getBBox]
    set north [expr {$index < 4}]
    set in_band [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    if {[$inst getOrient] ne $want || !$in_band} {
        fail "correction bank $index is [$inst getOrient] at y [microns [$box yMin]], wants $want in the [expr {$north ? "north" : "south"}] band"
    }
}
if {$bank_arrangement eq "bands"} {
    dict for {index inst} $image_banks {
        set want [expr {$index % 2 ? "R0" : "MY"}]
        set box [$inst getBBox]
        set on_edge [expr {$index % 2 ? [$box xMax] == [$core xMax] : [$box xMin] == [$core xMin]}]
        set upper_half [expr {[$box yMin] > $middle_y}]
        if {[$inst getOrient] ne $want || !$on_edge || $upper_half != ($index < 2)} {
            fail "image bank $index is [$inst getOrient] at x [microns [$box xMin]] y [microns [$box yMin]], wants $want on the [expr {$index % 2 ? "east" : "west"}] edge"
        }
    }
} else {
    # Image banks 0 and 1 stand on the west (MY) and east (R0) edges, 2 and
    # 3 inboard on the west and east, turned as the arrangement says, and
    # each bank within feed_tolerance of a feed point of its own.
    set inner [dict get {centre {MY R0} pairs {R0 MY}} $bank_arrangement]
    foreach {index want where} [list 0 MY west 1 R0 east 2 [lindex $inner 0] inner 3 [lindex $inner 1] inner] {
        set inst [dict get $image_banks $index]
        set box [$inst getBBox]
        set placed [switch $where {
            west  {expr {[$box xMin] == [$core xMin]}}
            east  {expr {[$box xMax] == [$core xMax]}}
            inner {expr {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]}}
        }]
        if {[$inst getOrient] ne $want || !$placed} {
            fail "image bank $index is [$inst getOrient] at x [microns [$box xMin]], wants $want [expr {$where eq "inner" ? "inboard" : "on the $where edge"}]"
        }
    }
    proc feed_grid {low high} {
        set count [expr {int(floor(($high - $low) / $::feed_pitch)) + 1}]
        set start [expr {$low + (($high - $low) - ($count - 1) * $::feed_pitch) / 2.0}]
        set points {}
        for {set step 0} {$step < $count} {incr step} {
            lappend points [expr {$start + $step * $::feed_pitch}]
        }
        return $points
    }
    set points {}
    foreach y [feed_grid [microns [$core yMin]] [microns [$core yMax]]] {
        foreach x [feed_grid [microns [$core xMin]] [microns [$core xMax]]] {
            lappend points [list $x $y]
        }
    }
    set taken {}
    foreach {kind banks} [list correction $correction_banks image $image_banks] {
        dict for {index inst} $banks {
            set box [$inst getBBox]
            set cx [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            set cy [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            set best ""
            set distance 1e9
            foreach point $points {
                set d [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
                if {$d < $distance} {
                    set distance $d
                    set best $point
                }
            }
            if {$distance > $feed_tolerance} {
                fail [format "%s bank %d stands %.2f um from the nearest feed point" $kind $index $distance]
            } elseif {$best in $taken} {
                fail [format "%s bank %d shares the feed point at %.2f %.2f" $kind $index {*}$best]
            } else {
                lappend taken $best
                puts [format "ok   %s bank %d %.2f um from the feed point at %.2f %.2f" $kind $index $distance {*}$best]
            }
        }
    }
}
if {$failures == 0} {
    pass "banks placed and oriented by group"
}

# KEEP-OUTS
# No cell may sit in a bank's pin-side halo, nor in a gap of under the
# blockage width between two banks.
set halo [expr {round($halo_pin_side * [$block getDbUnitsPerMicron])}]
set intruders 0
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax] [$inst getName]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax] [$inst getName]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 owner
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {$intruders < 5} {
                fail "[$inst getName] lies in the keep-out of $owner"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells in keep-outs"
} else {
    pass "keep-outs clear ([llength $keepouts] regions)"
}
if {[llength [$block getBlockages]] == 0} {
    fail "no placement blockages in the narrow gaps"
}

# PINS
set die [$block getDieArea]
set corner_limit [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 4}]
set pin_rules {
    clk        bottom M5
    rst_n      bottom M5
    row_*      left   M4
    ratio_*    right  M4
    sum_*      right  M4
    tile_*     top    M5
    ahb_*      bottom M5
    hclk       bottom M5
    scan_*     bottom M5
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule ""
    foreach {pattern side layer} $pin_rules {
        if {[string match $pattern $name]} {
            set rule [list $side $layer]
            break
        }
    }
    if {$rule eq ""} {
        fail "port $name has no edge"
        incr misplaced
        continue
    }
    lassign $rule side layer
    set placed 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set placed 1
            set pin_layer [[$box getTechLayer] getName]
            set where [switch $side {
                left   {expr {[$box xMin] == [$die xMin]}}
                right  {expr {[$box xMax] == [$die xMax]}}
                bottom {expr {[$box yMin] == [$die yMin]}}
                top    {expr {[$box yMax] == [$die yMax]}}
            }]
            if {$name in {clk rst_n} && [$box xMax] > $corner_limit} {
                set where 0
            }
            if {!$where || $pin_layer ne $layer} {
                if {$misplaced < 5} {
                    fail "port $name on $pin_layer at [microns [$box xMin]] [microns [$box yMin]], wants the [expr {$name in {clk rst_n} ? "south-west corner" : "$side edge"}] on $layer"
                }
                incr misplaced
            }
        }
    }
    if {!$placed} {
        fail "port $name is not placed"
        incr misplaced
    }
    incr checked
}
if {$misplaced} {
    fail "$misplaced ports off their edge or layer"
} else {
    pass "$checked ports on their edges and layers"
}

# PINS BEHIND BANKS
# A bank within the blockage width of an edge shuts the pins on that stretch
# of the edge off from the core, since it blocks M1 to M4.
set gap [expr {round($blockage_gap * [$block getDbUnitsPerMicron])}]
set hidden 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bank [$inst getBBox]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set along_y [expr {$y >= [$bank yMin] && $y <= [$bank yMax]}]
                set along_x [expr {$x >= [$bank xMin] && $x <= [$bank xMax]}]
                if {($x == [$die xMin] + ([$box xMax] - [$box xMin]) / 2 && [$bank xMin] - [$core xMin] < $gap && $along_y)
                    || ($x == [$die xMax] - ([$box xMax] - [$box xMin]) / 2 && [$core xMax] - [$bank xMax] < $gap && $along_y)
                    || ($y == [$die yMin] + ([$box yMax] - [$box yMin]) / 2 && [$bank yMin] - [$core yMin] < $gap && $along_x)
                    || ($y == [$die yMax] - ([$box yMax] - [$box yMin]) / 2 && [$core yMax] - [$bank yMax] < $gap && $along_x)} {
                    if {$hidden < 5} {
                        fail "port [$bterm getName] stands behind [$inst getName]"
                    }
                    incr hidden
                }
            }
        }
    }
}
if {$hidden} {
    fail "$hidden ports behind banks"
} else {
    pass "no port behind a bank"
}

# PIN ORDER
# A level that keeps a released pin order must show each edge's pins in
# that order.
if {$pin_order_view ne ""} {
    source [file join $root flow outline.tcl]
    set released [released_order $pin_order_view]
    set here {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge [lindex [lsort -real -index 1 [list [list left [expr {$x - [$die xMin]}]] \
            [list right [expr {[$die xMax] - $x}]] [list bottom [expr {$y - [$die yMin]}]] \
            [list top [expr {[$die yMax] - $y}]]]] 0 0]
        dict lappend here $edge [list [expr {$edge in {left right} ? $y : $x}] [$bterm getName]]
    }
    foreach edge {left right bottom top} {
        set order [lmap pin [lsort -integer -index 0 [expr {[dict exists $here $edge] ? [dict get $here $edge] : {}}]] {lindex $pin 1}]
        set want [dict get $released $edge]
        if {$order ne $want} {
            set index 0
            while {[lindex $order $index] eq [lindex $want $index]} {
                incr index
            }
            fail "pin order on the $edge edge departs from $pin_order_view at position $index ([lindex $order $index], wants [lindex $want $index])"
        } else {
            pass "[llength $order] pins on the $edge edge in the order of $pin_order_view"
        }
    }
}

# HELD FLOORPLAN
# A level that takes an earlier release's slot keeps that release's bank
# places and orientations and its M7 straps, which [frozen] does not hold.
proc held_shapes {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set banks {}
    foreach {line name master x y orient} [regexp -all -inline -line \
        {^\s*- (\S+) (fakeram\S*|fakeregfile\S*) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $text] {
        dict set banks [string map {\\ {}} $name] [list $master $x $y $orient]
    }
    set straps {}
    set start [string first "\nSPECIALNETS" $text]
    set end [string first "END SPECIALNETS" $text]
    if {$start < 0 || $end < 0} {
        error "no special nets in $path"
    }
    set net ""
    foreach line [split [string range $text $start $end] "\n"] {
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net $name
        }
        if {[regexp {M7 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> width x0 y0 x1 y1]} {
            lappend straps [list $net $width $x0 $y0 $x1 $y1]
        }
    }
    return [list $banks [lsort $straps]]
}

if {[info exists ::env(HELD_FLOORPLAN_DEF)]} {
    set held_floorplan_def $::env(HELD_FLOORPLAN_DEF)
    if {$held_floorplan_def eq ""} {
        puts "note bank places and M7 straps not held, since HELD_FLOORPLAN_DEF is empty"
    }
}
if {$held_floorplan_def ne ""} {
    if {![file exists $held_floorplan_def]} {
        fail "no held floorplan $held_floorplan_def"
    } else {
        lassign [held_shapes $held_floorplan_def] held_banks held_straps
        lassign [held_shapes [file join $check_dir place.def]] banks straps
        set moved 0
        dict for {name place} $held_banks {
            if {![dict exists $banks $name]} {
                fail "bank $name of $held_floorplan_def is missing"
                incr moved
            } elseif {[dict get $banks $name] ne $place} {
                fail "bank $name at [lrange [dict get $banks $name] 1 end], held at [lrange $place 1 end] by $held_floorplan_def"
                incr moved
            }
        }
        if {[dict size $banks] != [dict size $held_banks]} {
            fail "[dict size $banks] banks, $held_floorplan_def has [dict size $held_banks]"
            incr moved
        }
        if {!$moved} {
            pass "[dict size $banks] banks at the places and orientations of $held_floorplan_def"
        }
        if {[llength $held_straps] == 0} {
            fail "no M7 strap in $held_floorplan_def"
        } elseif {$straps ne $held_straps} {
            set differ 0
            foreach strap $straps {
                if {$strap ni $held_straps} {
                    incr differ
                }
            }
            fail "$differ of [llength $straps] M7 straps differ from the [llength $held_straps] of $held_floorplan_def"
        } else {
            pass "[llength $straps] M7 straps as in $held_floorplan_def"
        }
    }
}

# SUPPLY PINS
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
if {[dict keys $supply_layers] ne "M7"} {
    fail "supply pins on [dict keys $supply_layers], wants M7"
} else {
    pass "supply pins on M7"
}

# ROUTING LAYERS
set high_wires 0
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
if {$high_wires} {
    fail "$high_wires wires above $max_routing_layer"
} else {
    pass "no wire above $max_routing_layer"
}

# SCAN CHAINS
# Each chain is traced through the netlist from its scan input to its scan
# output, across any buffers and inverters that repair put on the way, and
# every flop on it must share one clock port.
proc chain_loads {net} {
    set sinks {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach port [$net getBTerms] {
            lappend ports [$port getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return [list $sinks $ports]
}

set chain_clock {}
foreach {clock count} $scan_chain_clocks {
    lappend chain_clock {*}[lrepeat $count $clock]
}
set in_chains {}
set chain_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "chain $chain has no scan input"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set ended 0
    while {[llength $flops] < 100000} {
        lassign [chain_loads $net] sinks ports
        if {"$scan_out_port\[$chain\]" in $ports} {
            set ended 1
        }
        if {[llength $sinks] > 1} {
            fail "chain $chain forks after [llength $flops] flops"
        }
        if {[llength $sinks] != 1} {
            break
        }
        set next [lindex $sinks 0]
        lappend flops $next
        dict set in_chains [$next getName] 1
        dict set clocks [clock_root [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {[llength $flops] == 0} {
        fail "chain $chain holds no flops"
        continue
    }
    if {!$ended} {
        fail "chain $chain does not reach $scan_out_port\[$chain\]"
    }
    if {[dict size $clocks] != 1} {
        fail "chain $chain mixes clocks [dict keys $clocks]"
    } elseif {[dict keys $clocks] ne [lindex $chain_clock $chain]} {
        fail "chain $chain holds [dict keys $clocks] flops, wants [lindex $chain_clock $chain]"
    }
    foreach end [list [lindex $flops 0] [lindex $flops end]] {
        if {[regexp "\\.([join $scan_sync_stages |])" [$end getName]]} {
            fail "chain $chain ends on synchronizer stage [$end getName]"
        }
    }
    set position 0
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp "^(.*)\\.[lindex $scan_sync_stages 0]" $name -> prefix]} {
            set following [lindex $flops [expr {$position + 1}]]
            if {$following eq "" || ![string match "$prefix.[lindex $scan_sync_stages 1]*" [$following getName]]} {
                fail "chain $chain separates the stages of $prefix"
            }
        }
        incr position
    }
    incr chain_count
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $in_chains [$inst getName]]} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan flops on no chain"
}
if {$chain_count != $scan_chain_count} {
    fail "$chain_count chains traced, wants $scan_chain_count"
} else {
    pass "$chain_count chains, [dict size $in_chains] flops, one clock each"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
