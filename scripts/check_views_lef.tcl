# usage: VIEW_LEF=LEF DIE_DEF=DEF openroad -no_splash -exit scripts/check_views_lef.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]
set tech_lef [file join $::env(TECH_DIR) asap7_tech_7m.lef]
set lef_dir [file join $::env(PLATFORM_DIR) lef]
set view_lef $::env(VIEW_LEF)
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

# PINS BY EDGE
# Edge, layer and pin count of each group, after the pin table of the
# specification. clk and rst_n stand in the west quarter of the south edge.
set edge_groups [list \
    west $pin_layer_horizontal 66 {row_*} \
    east $pin_layer_horizontal 196 {ratio_* sum_*} \
    north $pin_layer_vertical 271 {tile_*} \
    south $pin_layer_vertical 118 {hclk ahb_* scan_*} \
    south-west $pin_layer_vertical 2 {clk rst_n} \
]
set supply_layer M7
set top_layer M7

# LIBRARY
read_lef $tech_lef
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir $image_bank_master.lef]
read_lef [file join $lef_dir $correction_bank_master.lef]
read_lef $view_lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster projector]
if {$master eq "NULL"} {
    fail "$view_lef holds no macro projector"
    exit 1
}
set dbu [$tech getDbUnitsPerMicron]

# LAYERS NAMED
# A layer that the seven-layer technology lacks is dropped with only a warning
# when the LEF is read, so the text is searched as well.
set channel [open $view_lef r]
set text [read $channel]
close $channel
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set unknown {}
foreach {line name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        lappend unknown $name
    } elseif {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    fail "layers above $top_layer or outside the technology: [lsort -unique $unknown]"
} else {
    pass "no layer above $top_layer"
}

# SIZE
set channel [open $::env(DIE_DEF) r]
set die {}
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {($x1 - $x0) / double($def_dbu)}] [expr {($y1 - $y0) / double($def_dbu)}]]
        break
    }
}
close $channel
if {![llength $die]} {
    fail "no DIEAREA in $::env(DIE_DEF)"
    exit 1
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
lassign $die die_width die_height
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
} else {
    pass [format "size %.3f x %.3f um equals the die" $width $height]
}

# SIGNAL PINS
proc edges_of {box} {
    global master
    set edges {}
    if {[$box xMin] == 0} { lappend edges west }
    if {[$box xMax] == [$master getWidth]} { lappend edges east }
    if {[$box yMin] == 0} { lappend edges south }
    if {[$box yMax] == [$master getHeight]} { lappend edges north }
    return $edges
}

set counts [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set base [regsub {\[\d+\]$} $name {}]
    set group {}
    foreach {edge layer count patterns} $edge_groups {
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                set group [list $edge $layer]
            }
        }
        if {[llength $group]} {
            break
        }
    }
    if {![llength $group]} {
        fail "pin $name belongs to no group of the pin table"
        continue
    }
    lassign $group edge layer
    dict incr counts $edge
    set wanted [expr {$edge eq "south-west" ? "south" : $edge}]
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            set box_layer [[$box getTechLayer] getName]
            set box_edges [edges_of $box]
            if {$box_layer ne $layer} {
                fail "$name on $box_layer, expected $layer"
            }
            if {$wanted ni $box_edges} {
                fail "$name on the [expr {[llength $box_edges] ? [join $box_edges { and }] : {inside}}] edge, expected $wanted"
            }
            if {$edge eq "south-west" && [$box xMax] > [$master getWidth] / 4} {
                fail [format "%s at x = %.3f um, beyond the west quarter" $name [expr {[$box xMin] / double($dbu)}]]
            }
        }
    }
    if {$boxes == 0} {
        fail "$name has no shape"
    }
}
foreach {edge layer count patterns} $edge_groups {
    set found [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
    if {$found != $count} {
        fail "$found pins on $edge ($patterns), the pin table gives $count"
    } else {
        pass "$found pins on $edge $layer ($patterns)"
    }
}

# SUPPLY PINS
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        fail "no $net pin"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        fail "$net is [$mterm getSigType], not $use"
    }
    set layers {}
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {$boxes == 0 || $layers ne [list $supply_layer]} {
        fail "$net has $boxes shapes on [expr {[llength $layers] ? $layers : {no layer}}], expected $supply_layer only"
    } else {
        pass "$net has $boxes shapes on $supply_layer"
    }
}

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend blocked [$layer getName]
    }
}
set blocked [lsort -unique $blocked]
set missing {}
for {set level 1} {$level <= $top_level} {incr level} {
    set name [[$tech findRoutingLayer $level] getName]
    if {$name ni $blocked} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "no obstruction on [join $missing {, }]"
} else {
    pass "obstructions on [join $blocked {, }]"
}

if {$failures} {
    puts "views LEF: $failures failures"
    exit 1
}
puts "views LEF: passed"
