# usage: CONGESTION_DB=ROUTED.odb [CONGESTION_X0=45] [CONGESTION_X1=60] [CONGESTION_TOP=25]
#        [CONGESTION_SHAPES=guides|wires] [CONGESTION_OUT=FILE] $(PNR) $(PNR_FLAGS) scripts/congestion_column.tcl
# It reads the router's own database, since a DEF keeps neither the gcell usage nor the guides.

set database $::env(CONGESTION_DB)
set window_low 45.0
set window_high 60.0
set top_count 25
set shape_source guides
if {[info exists ::env(CONGESTION_X0)]} {
    set window_low $::env(CONGESTION_X0)
}
if {[info exists ::env(CONGESTION_X1)]} {
    set window_high $::env(CONGESTION_X1)
}
if {[info exists ::env(CONGESTION_TOP)]} {
    set top_count $::env(CONGESTION_TOP)
}
if {[info exists ::env(CONGESTION_SHAPES)]} {
    set shape_source $::env(CONGESTION_SHAPES)
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set lines {}
proc say {line} {
    lappend ::lines $line
    puts $line
}

if {![string is double -strict $window_low] || ![string is double -strict $window_high]
        || $window_low >= $window_high} {
    fail "window $window_low to $window_high um is not an x range"
}
if {![string is integer -strict $top_count] || $top_count < 1} {
    fail "CONGESTION_TOP $top_count is not a count"
}
if {$shape_source ni {guides wires}} {
    fail "CONGESTION_SHAPES $shape_source is neither guides nor wires"
}
if {![file exists $database]} {
    fail "no layout $database"
}

# LAYOUT
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set x0 [expr {round($window_low * $units)}]
set x1 [expr {round($window_high * $units)}]
if {$x0 < [$die xMin] || $x1 > [$die xMax]} {
    fail [format "window %.2f to %.2f um is not inside the die (x %.2f to %.2f um)" \
        $window_low $window_high [expr {[$die xMin] / $units}] [expr {[$die xMax] / $units}]]
}

# GCELL GRID
# The database keeps the capacity and usage of the last global route by
# layer and gcell. Capacity counts every track, and usage counts what banks,
# straps and the layer adjustments take as well as the wires, so usage over
# capacity is the overflow of the congestion report.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "no global route in $database: it holds no gcell grid"
}
set column_edges [concat [$grid getGridX] [$die xMax]]
set row_edges [concat [$grid getGridY] [$die yMax]]
set column_count [expr {[llength $column_edges] - 1}]
set row_count [expr {[llength $row_edges] - 1}]
set window_columns {}
for {set column 0} {$column < $column_count} {incr column} {
    set centre [expr {([lindex $column_edges $column] + [lindex $column_edges $column+1]) / 2}]
    if {$centre >= $x0 && $centre <= $x1} {
        lappend window_columns $column
    }
}
if {[llength $window_columns] == 0} {
    fail "window $window_low to $window_high um holds no gcell column"
}
set first_column [lindex $window_columns 0]
set last_column [lindex $window_columns end]
set column_x0 [lindex $column_edges $first_column]
set column_x1 [lindex $column_edges $last_column+1]

set layers {}
set overflowing {}
set total_usage 0.0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    foreach part {window rest} {
        foreach figure {capacity usage overflow edges} {
            set sum($name,$part,$figure) 0.0
        }
    }
    for {set column 0} {$column < $column_count} {incr column} {
        set part [expr {$column >= $first_column && $column <= $last_column ? "window" : "rest"}]
        for {set row 0} {$row < $row_count} {incr row} {
            set capacity [$grid getCapacity $layer $column $row]
            set usage [$grid getUsage $layer $column $row]
            set sum($name,$part,capacity) [expr {$sum($name,$part,capacity) + $capacity}]
            set sum($name,$part,usage) [expr {$sum($name,$part,usage) + $usage}]
            if {$usage > $capacity} {
                set sum($name,$part,overflow) [expr {$sum($name,$part,overflow) + $usage - $capacity}]
                set sum($name,$part,edges) [expr {$sum($name,$part,edges) + 1}]
                if {$part eq "window"} {
                    dict set overflowing "$name $column $row" [expr {$usage - $capacity}]
                }
            }
        }
    }
    if {$sum($name,window,capacity) + $sum($name,rest,capacity) > 0} {
        lappend layers $layer
        dict set directions $name [string tolower [$layer getDirection]]
        set total_usage [expr {$total_usage + $sum($name,window,usage) + $sum($name,rest,usage)}]
    }
}
if {$total_usage == 0} {
    fail "no global route in $database: its gcell grid holds no usage"
}
set layer_names [dict keys $directions]

say "layout $database"
say [format "window x %.2f to %.2f um (gcell columns %d to %d, x %.2f to %.2f um) of a die %.2f x %.2f um" \
    $window_low $window_high $first_column $last_column [expr {$column_x0 / $units}] [expr {$column_x1 / $units}] \
    [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
say [format "the window is %.1f%% of the die's gcell columns" \
    [expr {100.0 * [llength $window_columns] / $column_count}]]
say ""

# OVERFLOW BY LAYER
say "OVERFLOW BY LAYER (last global route in the database)"
say [format "%-5s %-10s | %9s %6s %8s %6s | %9s %6s %8s %6s | %8s" \
    layer direction window use% overflow edges elsewhere use% overflow edges in_window]
set overflow_window 0.0
set overflow_rest 0.0
set edges_window 0.0
set edges_rest 0.0
foreach name $layer_names {
    set row [list $name [dict get $directions $name]]
    foreach part {window rest} {
        set capacity $sum($name,$part,capacity)
        lappend row $capacity [expr {$capacity > 0 ? 100.0 * $sum($name,$part,usage) / $capacity : 0.0}] \
            $sum($name,$part,overflow) $sum($name,$part,edges)
    }
    set overflow [expr {$sum($name,window,overflow) + $sum($name,rest,overflow)}]
    lappend row [expr {$overflow > 0 ? 100.0 * $sum($name,window,overflow) / $overflow : 0.0}]
    say [format "%-5s %-10s | %9.0f %6.1f %8.0f %6.0f | %9.0f %6.1f %8.0f %6.0f | %7.1f%%" {*}$row]
    set overflow_window [expr {$overflow_window + $sum($name,window,overflow)}]
    set overflow_rest [expr {$overflow_rest + $sum($name,rest,overflow)}]
    set edges_window [expr {$edges_window + $sum($name,window,edges)}]
    set edges_rest [expr {$edges_rest + $sum($name,rest,edges)}]
}
set overflow_total [expr {$overflow_window + $overflow_rest}]
say [format "%-16s | %9s %6s %8.0f %6.0f | %9s %6s %8.0f %6.0f | %7.1f%%" all "" "" $overflow_window $edges_window \
    "" "" $overflow_rest $edges_rest [expr {$overflow_total > 0 ? 100.0 * $overflow_window / $overflow_total : 0.0}]]
say "window and elsewhere give every track summed over gcells, and use% counts banks, straps and adjustments with the wires."
say ""

# OVERFLOW ALONG THE WINDOW
set band_height [expr {round(10.0 * $units)}]
set band_count [expr {int(ceil(double([$die yMax] - [$die yMin]) / $band_height))}]
dict for {place over} $overflowing {
    lassign $place name column row
    set centre [expr {([lindex $row_edges $row] + [lindex $row_edges $row+1]) / 2}]
    set band [expr {min($band_count - 1, ($centre - [$die yMin]) / $band_height)}]
    if {![info exists band_overflow($band,$name)]} {
        set band_overflow($band,$name) 0.0
    }
    set band_overflow($band,$name) [expr {$band_overflow($band,$name) + $over}]
}
say [format "OVERFLOW ALONG THE WINDOW, BY %.0f UM OF HEIGHT" [expr {$band_height / $units}]]
set line [format "%-15s" y_um]
foreach name $layer_names {
    append line [format " %6s" $name]
}
say "$line  banks across the window"
for {set band [expr {$band_count - 1}]} {$band >= 0} {incr band -1} {
    set band_y0 [expr {[$die yMin] + $band * $band_height}]
    set band_y1 [expr {min([$die yMax], $band_y0 + $band_height)}]
    set line [format "%6.1f to %5.1f" [expr {$band_y0 / $units}] [expr {$band_y1 / $units}]]
    foreach name $layer_names {
        append line [format " %6.0f" [expr {[info exists band_overflow($band,$name)] ? $band_overflow($band,$name) : 0}]]
    }
    set covering {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $band_y0 && [$box yMin] < $band_y1} {
            lappend covering [regsub {\.u_[a-z_]+\.u_[a-z]+$} [string map {\\ ""} [$inst getName]] ""]
        }
    }
    say "$line  [join $covering {, }]"
}
say ""

# SUPPLY STRAPS AND BANKS
# A track counts as blocked where a minimum-width wire centred on it would
# come closer to a supply shape than the layer's spacing.
set supply_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict lappend supply_shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc covered_length {intervals} {
    set total 0
    set reach ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$reach eq "" || $low > $reach} {
            incr total [expr {$high - $low}]
            set reach $high
        } elseif {$high > $reach} {
            incr total [expr {$high - $reach}]
            set reach $high
        }
    }
    return $total
}

proc blocked_share {layer region_x0 region_y0 region_x1 region_y1} {
    set name [$layer getName]
    set track_grid [$::block findTrackGrid $layer]
    if {$track_grid eq "NULL" || ![dict exists $::supply_shapes $name]} {
        return 0.0
    }
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$track_grid getGridX]
        lassign [list $region_x0 $region_x1 $region_y0 $region_y1] across_low across_high along_low along_high
    } else {
        set tracks [$track_grid getGridY]
        lassign [list $region_y0 $region_y1 $region_x0 $region_x1] across_low across_high along_low along_high
    }
    set region_tracks {}
    foreach track $tracks {
        if {$track >= $across_low && $track <= $across_high} {
            lappend region_tracks $track
        }
    }
    if {[llength $region_tracks] == 0} {
        return 0.0
    }
    set blocked_by_track {}
    foreach shape [dict get $::supply_shapes $name] {
        lassign $shape shape_x0 shape_y0 shape_x1 shape_y1
        if {[$layer getDirection] eq "VERTICAL"} {
            lassign [list $shape_x0 $shape_x1 $shape_y0 $shape_y1] low high start end
        } else {
            lassign [list $shape_y0 $shape_y1 $shape_x0 $shape_x1] low high start end
        }
        set start [expr {max($start, $along_low)}]
        set end [expr {min($end, $along_high)}]
        if {$end <= $start} {
            continue
        }
        foreach track $region_tracks {
            if {$track > $low - $reach && $track < $high + $reach} {
                dict lappend blocked_by_track $track [list $start $end]
            }
        }
    }
    set blocked 0
    dict for {track intervals} $blocked_by_track {
        incr blocked [covered_length $intervals]
    }
    return [expr {100.0 * $blocked / ([llength $region_tracks] * double($along_high - $along_low))}]
}

proc macro_area {region_x0 region_y0 region_x1 region_y1} {
    set area 0.0
    foreach inst $::macros {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], $region_x1) - max([$box xMin], $region_x0)}]
        set height [expr {min([$box yMax], $region_y1) - max([$box yMin], $region_y0)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + double($width) * $height}]
        }
    }
    return $area
}

set window_region [list $x0 [$core yMin] $x1 [$core yMax]]
set core_region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
say "SUPPLY STRAPS AND BANKS"
say [format "%-5s %-10s %16s %16s" layer direction window_blocked% core_blocked%]
foreach layer $layers {
    set name [$layer getName]
    say [format "%-5s %-10s %15.1f%% %15.1f%%" $name [dict get $directions $name] \
        [blocked_share $layer {*}$window_region] [blocked_share $layer {*}$core_region]]
}
lassign $window_region region_x0 region_y0 region_x1 region_y1
set window_area [expr {double($region_x1 - $region_x0) * ($region_y1 - $region_y0)}]
set window_macro_area [macro_area {*}$window_region]
lassign $core_region region_x0 region_y0 region_x1 region_y1
set core_area [expr {double($region_x1 - $region_x0) * ($region_y1 - $region_y0)}]
set core_macro_area [macro_area {*}$core_region]
say [format "banks cover %.1f%% of the window's core and %.1f%% of the whole core, and block M1 to M4 there." \
    [expr {100.0 * $window_macro_area / $window_area}] [expr {100.0 * $core_macro_area / $core_area}]]
say ""

# BANKS IN THE WINDOW
# A bank's pin face is the edge nearest to the mean of its signal pins.
say "BANKS IN THE WINDOW"
say [format "%-50s %-6s %17s %17s %-6s %5s" bank orient x_um y_um face pins]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
    }
    set pin_count 0
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pin_count
    }
    set face -
    if {$pin_count} {
        set pin_x [expr {$pin_x / $pin_count}]
        set pin_y [expr {$pin_y / $pin_count}]
        set distances [list \
            west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
            south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
        set face [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    }
    say [format "%-50s %-6s %7.2f to %6.2f %7.2f to %6.2f %-6s %5d" [string map {\\ ""} [$inst getName]] \
        [$inst getOrient] [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}] \
        [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}] $face $pin_count]
}
say ""

# CELLS IN THE WINDOW
# Cells are counted where their centre lies, against the core area that no
# bank covers.
set kinds {registers clock_gates hold_buffers buffers logic}
foreach part {window core} {
    set cell_area($part) 0.0
    set cell_pins($part) 0
    foreach kind $kinds {
        set cell_count($part,$kind) 0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set master_name [$master getName]
    set name [$inst getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
        set kind registers
    } elseif {[string match ICG* $master_name]} {
        set kind clock_gates
    } elseif {[string match hold* $name]} {
        set kind hold_buffers
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        set kind buffers
    } else {
        set kind logic
    }
    set signal_pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK}} {
            incr signal_pins
        }
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set parts core
    if {$centre >= $x0 && $centre <= $x1} {
        lappend parts window
    }
    foreach part $parts {
        set cell_area($part) [expr {$cell_area($part) + double([$box dx]) * [$box dy]}]
        incr cell_pins($part) $signal_pins
        incr cell_count($part,$kind)
    }
}
set free_area(window) [expr {$window_area - $window_macro_area}]
set free_area(core) [expr {$core_area - $core_macro_area}]
say "CELLS IN THE WINDOW (taps, ties, fill and decaps left out)"
say [format "%-7s %9s %9s %8s %8s %8s %8s %8s %6s %10s" part free_um2 cells registers gates hold buffers logic util% pins/um2]
foreach part {window core} {
    set cells 0
    foreach kind $kinds {
        incr cells $cell_count($part,$kind)
    }
    say [format "%-7s %9.0f %9d %8d %8d %8d %8d %8d %6.1f %10.2f" $part [expr {$free_area($part) / $units / $units}] \
        $cells $cell_count($part,registers) $cell_count($part,clock_gates) $cell_count($part,hold_buffers) \
        $cell_count($part,buffers) $cell_count($part,logic) [expr {100.0 * $cell_area($part) / $free_area($part)}] \
        [expr {$cell_pins($part) / ($free_area($part) / $units / $units)}]]
}
set pin_edges {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre >= $x0 && $centre <= $x1} {
        set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        dict incr pin_edges [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    }
}
say "block pins in the window: [expr {[dict size $pin_edges] ? $pin_edges : "none"}]"
say ""

# NET NAMES
# Synthesis names the nets (_12345_) and the router its buffers, so a net is
# named after the register, bank pin or port behind it, through buffers and
# logic, and after the one that it feeds.
interp recursionlimit {} 100000

proc bus_name {name} {
    set name [string map {\\ ""} $name]
    regsub {\$_[A-Za-z0-9_]*$} $name {} name
    set cut [string last . $name]
    set path [string range $name 0 $cut]
    set leaf [string range $name [expr {$cut + 1}] end]
    regsub -all {\[[0-9]+\]} $leaf {[*]} leaf
    return $path$leaf
}

proc named_instance {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]
        || [string first . [$inst getName]] >= 0}]
}

proc pin_label {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        return "[bus_name [$inst getName]]/[bus_name [[$iterm getMTerm] getName]]"
    }
    if {[[$iterm getMTerm] getName] in {SI SE}} {
        return "scan chain"
    }
    return [bus_name [$inst getName]]
}

proc majority {votes fallback} {
    set best $fallback
    set best_count 0
    dict for {label count} $votes {
        if {$count > $best_count} {
            set best $label
            set best_count $count
        }
    }
    return $best
}

proc source_label {net} {
    set key [$net getId]
    if {[info exists ::source_of($key)]} {
        return $::source_of($key)
    }
    set ::source_of($key) unknown
    set label undriven
    if {[$net getSigType] eq "CLOCK"} {
        set label "clock tree"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set label "port [bus_name [$bterm getName]]"
        }
    }
    if {$label eq "undriven"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[named_instance $inst]} {
                set label [pin_label $iterm]
            } else {
                set votes {}
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        dict incr votes [source_label [$input getNet]]
                    }
                }
                set label [majority $votes constant]
            }
            break
        }
    }
    set ::source_of($key) $label
    return $label
}

proc sink_label {net} {
    set key [$net getId]
    if {[info exists ::sink_of($key)]} {
        return $::sink_of($key)
    }
    set ::sink_of($key) unknown
    set votes {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict incr votes "port [bus_name [$bterm getName]]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[named_instance $inst]} {
            dict incr votes [pin_label $iterm]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict incr votes [sink_label [$output getNet]]
            }
        }
    }
    set label [majority $votes unloaded]
    set ::sink_of($key) $label
    return $label
}

proc module_name {label} {
    if {[string match "port *" $label] || $label in {"clock tree" "scan chain" constant undriven unloaded unknown}} {
        return $label
    }
    set path [lindex [split $label /] 0]
    set cut [string last . $path]
    if {$cut < 0} {
        return top
    }
    return [string range $path 0 [expr {$cut - 1}]]
}

# TRACK USE
# A net's track use on a layer is the length of its guides (or wires) in the
# window along the layer's direction. Horizontal shapes are cut at the window's
# edges, and vertical ones count where their centre lies inside it.
set use_total {}
set net_count 0
set window_nets 0
set through_nets 0
set wire_iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set shapes {}
    if {$shape_source eq "guides"} {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend shapes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire_iterator begin $wire
            while {[$wire_iterator next $wire_shape]} {
                if {![$wire_shape isVia]} {
                    lappend shapes [list [[$wire_shape getTechLayer] getName] \
                        [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]
                }
            }
        }
    }
    if {[llength $shapes]} {
        incr net_count
    }

    set west 0
    set east 0
    set use {}
    set hits {}
    foreach shape $shapes {
        lassign $shape name shape_x0 shape_y0 shape_x1 shape_y1
        if {$shape_x0 < $x0} {
            set west 1
        }
        if {$shape_x1 > $x1} {
            set east 1
        }
        if {$shape_x1 <= $x0 || $shape_x0 >= $x1 || ![dict exists $directions $name]} {
            continue
        }
        if {[dict get $directions $name] eq "horizontal"} {
            set length [expr {min($shape_x1, $x1) - max($shape_x0, $x0)}]
        } else {
            set centre [expr {($shape_x0 + $shape_x1) / 2}]
            if {$centre < $x0 || $centre > $x1} {
                continue
            }
            set length [expr {$shape_y1 - $shape_y0}]
        }
        dict incr use $name $length
        set low_column [$grid getXIdx [expr {max($shape_x0, $x0)}]]
        set high_column [$grid getXIdx [expr {min($shape_x1, $x1) - 1}]]
        set low_row [$grid getYIdx $shape_y0]
        set high_row [$grid getYIdx [expr {$shape_y1 - 1}]]
        for {set column $low_column} {$column <= $high_column} {incr column} {
            for {set row $low_row} {$row <= $high_row} {incr row} {
                if {[dict exists $overflowing "$name $column $row"]} {
                    dict incr hits $name
                }
            }
        }
    }
    if {[dict size $use] == 0} {
        continue
    }
    incr window_nets
    if {$west && $east} {
        incr through_nets
    }

    set source [source_label $net]
    set sink [sink_label $net]
    set flow "[module_name $source] -> [module_name $sink]"
    set net_use 0
    foreach {table key} [list bus $source flow $flow] {
        dict set members $table $key 1
        incr group_nets($table,$key)
        if {$west && $east} {
            incr group_through($table,$key)
        }
        dict for {name length} $use {
            incr group_use($table,$key,$name) $length
            incr group_use($table,$key,all) $length
        }
        dict for {name count} $hits {
            incr group_hits($table,$key,$name) $count
            incr group_hits($table,$key,all) $count
        }
    }
    dict for {name length} $use {
        incr net_use $length
        dict incr use_total $name $length
    }
    dict incr sinks($source) $sink $net_use
}
if {$net_count == 0} {
    fail "no $shape_source in $database"
}
if {[dict size $use_total] == 0} {
    fail "no net has $shape_source in the window"
}

proc figure {field key} {
    upvar #0 $field values
    if {[info exists values($key)]} {
        return $values($key)
    }
    return 0
}

proc ranked {table name} {
    set ranking {}
    foreach key [dict keys [dict get $::members $table]] {
        set length [figure group_use $table,$key,$name]
        if {$length > 0} {
            lappend ranking [list $key $length]
        }
    }
    return [lrange [lsort -integer -decreasing -index 1 $ranking] 0 [expr {$::top_count - 1}]]
}

proc dominant {values} {
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $values] 0]
}

set layer_columns ""
foreach name $layer_names {
    append layer_columns [format " %7s" $name]
}

say "TRACK USE IN THE WINDOW FROM [string toupper $shape_source] (um along each layer's direction)"
set line [format "%-70s" "all nets in the window"]
set all_use 0
foreach name $layer_names {
    set length [expr {[dict exists $use_total $name] ? [dict get $use_total $name] : 0}]
    incr all_use $length
    append line [format " %7.0f" [expr {$length / $units}]]
}
say [format "%s %8.0f" $line [expr {$all_use / $units}]]
say "$window_nets nets have $shape_source in the window, and $through_nets of them reach past both of its edges."
say "through counts the nets that reach past both edges of the window, and hits counts the overflowing gcells"
say "that a group's $shape_source pass, once for each net, layer and gcell."
say ""

say "BUSES BY TRACK USE, TOP $top_count"
say [format "%-4s %-52s %5s %7s%s %8s %6s  %s" rank group nets through $layer_columns total hits "main sink"]
set rank 0
foreach entry [ranked bus all] {
    lassign $entry key length
    set line [format "%-4d %-52s %5d %7d" [incr rank] $key [figure group_nets bus,$key] \
        [figure group_through bus,$key]]
    foreach name $layer_names {
        append line [format " %7.0f" [expr {[figure group_use bus,$key,$name] / $units}]]
    }
    say [format "%s %8.0f %6d  %s" $line [expr {$length / $units}] [figure group_hits bus,$key,all] \
        [dominant $sinks($key)]]
}
say ""

say "MODULE TO MODULE BY TRACK USE, TOP $top_count"
say [format "%-4s %-52s %5s %7s%s %8s %6s" rank "from -> to" nets through $layer_columns total hits]
set rank 0
foreach entry [ranked flow all] {
    lassign $entry key length
    set line [format "%-4d %-52s %5d %7d" [incr rank] $key [figure group_nets flow,$key] \
        [figure group_through flow,$key]]
    foreach name $layer_names {
        append line [format " %7.0f" [expr {[figure group_use flow,$key,$name] / $units}]]
    }
    say [format "%s %8.0f %6d" $line [expr {$length / $units}] [figure group_hits flow,$key,all]]
}
say ""

# Registers, clock gates and banks stand for the places of their module.
set wanted {}
foreach entry [ranked flow all] {
    lassign [split [string map {" -> " \x00} [lindex $entry 0]] \x00] from to
    dict set wanted $from 1
    dict set wanted $to 1
}
foreach inst [$block getInsts] {
    if {![named_instance $inst]} {
        continue
    }
    set module [module_name [bus_name [$inst getName]]]
    if {[dict exists $wanted $module]} {
        set box [$inst getBBox]
        lappend place_x($module) [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        lappend place_y($module) [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
}
say "PLACES OF THESE MODULES (registers, clock gates and banks; middle 80% of x and y)"
say [format "%-44s %6s %17s %17s" module cells x_um y_um]
foreach module [lsort [dict keys $wanted]] {
    if {![info exists place_x($module)]} {
        continue
    }
    set xs [lsort -real $place_x($module)]
    set ys [lsort -real $place_y($module)]
    set count [llength $xs]
    set low [expr {int(0.1 * ($count - 1))}]
    set high [expr {int(ceil(0.9 * ($count - 1)))}]
    say [format "%-44s %6d %7.1f to %6.1f %7.1f to %6.1f" $module $count [lindex $xs $low] [lindex $xs $high] \
        [lindex $ys $low] [lindex $ys $high]]
}
say ""

foreach name $layer_names {
    set layer_use [expr {[dict exists $use_total $name] ? [dict get $use_total $name] : 0}]
    if {$layer_use == 0} {
        continue
    }
    say [format "%s (%s): %.0f um in the window, overflow %.0f on %.0f gcells, TOP %d" $name \
        [dict get $directions $name] [expr {$layer_use / $units}] $sum($name,window,overflow) \
        $sum($name,window,edges) $top_count]
    say [format "%-4s %-52s %5s %7s %8s %6s %6s  %s" rank group nets through um share hits "main sink"]
    set rank 0
    foreach entry [ranked bus $name] {
        lassign $entry key length
        say [format "%-4d %-52s %5d %7d %8.0f %5.1f%% %6d  %s" [incr rank] $key [figure group_nets bus,$key] \
            [figure group_through bus,$key] [expr {$length / $units}] [expr {100.0 * $length / $layer_use}] \
            [figure group_hits bus,$key,$name] [dominant $sinks($key)]]
    }
    say ""
}

if {[info exists ::env(CONGESTION_OUT)] && $::env(CONGESTION_OUT) ne ""} {
    set out [open $::env(CONGESTION_OUT) w]
    puts $out [join $lines \n]
    close $out
    puts "congestion_column: wrote $::env(CONGESTION_OUT)"
}
exit 0
