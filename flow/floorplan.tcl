source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

read_physical_views
read_verilog $::env(NETLIST)
link_design projector
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# OUTLINE
# The core holds the synthesized cells and the macros at the starting
# utilization, with the height on the common macro grid so that banks
# placed flush with the top and bottom edges keep their M4 pins on track.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {round(sqrt($core_area / $core_aspect) / $macro_grid_y) * $macro_grid_y}]
set core_width [expr {round($core_height * $core_aspect / $macro_grid_x) * $macro_grid_x}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

# A level with a fixed slot takes its die and core as given.
if {[llength $fixed_outline]} {
    lassign $fixed_outline die_x1 die_y1 core_x0 core_y0 core_x1 core_y1
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    puts "floorplan: fixed die and core"
}

# A layout that replaces a released one keeps its die and core instead.
if {$outline_def ne ""} {
    set outline [def_outline $outline_def]
    lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
    lassign [dict get $outline die] die_x0 die_y0 die_x1 die_y1
    if {$die_x0 != 0 || $die_y0 != 0} {
        error "floorplan: the die of $outline_def does not start at 0 0"
    }
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    puts "floorplan: die and core of $outline_def"
}
puts [format "floorplan: cell area %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_x1 $die_y1]
set figures [open [file join $pnr_dir floorplan.txt] w]
puts $figures [format "cell_area_um2 %.3f" $cell_area]
puts $figures [format "macro_area_um2 %.3f" $macro_area]
puts $figures [format "core_area_um2 %.3f" [expr {$core_width * $core_height}]]
puts $figures [format "start_utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $figures

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $tech_dir make_tracks_7m.tcl]

# MACROS
# The edge opposite the pins goes on the macro grid, so that every bank,
# mirrored or not, meets the M3 and M5 tracks at its pins exactly as one
# flush with the core edge does. Inner banks placed off that phase left
# several hundred M4 end-of-line and spacing faults at their pins.
proc place_bank {inst x y orient} {
    global macro_grid_x dbu
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$orient eq "MY"} {
        set x [expr {round($x / $macro_grid_x) * $macro_grid_x}]
    } else {
        set x [expr {round(($x + $width) / $macro_grid_x) * $macro_grid_x - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

set image_banks [find_bank $image_bank_master g_image_bank]
set correction_banks [find_bank $correction_bank_master g_correction_bank]
if {[dict size $image_banks] != 4 || [dict size $correction_banks] != 8} {
    error "floorplan: expected 4 image banks and 8 correction banks"
}

set bank_master [[dict get $correction_banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set image_master [[dict get $image_banks 0] getMaster]
set image_width [expr {[$image_master getWidth] / double($dbu)}]
set image_height [expr {[$image_master getHeight] / double($dbu)}]

if {$bank_arrangement ne "bands"} {
    source [file join $flow_dir feed_banks.tcl]
} else {

# Rotation group r owns correction banks 2r (MY, pins east) and 2r+1 (R0,
# pins west), which face each other across its logic area. Groups 0 and 1
# stand in the north band, groups 2 and 3 in the south band.
set group_span [expr {2 * $bank_width + $logic_area_width}]
set west_outer $core_x0
set west_inner [expr {$core_x0 + $bank_width + $logic_area_width}]
set east_inner [expr {$core_x1 - $group_span}]
set east_outer [expr {$core_x1 - $bank_width}]
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0
foreach {bank x y orient} [list \
        0 $west_outer $north_y MY  1 $west_inner $north_y R0 \
        2 $east_inner $north_y MY  3 $east_outer $north_y R0 \
        4 $west_outer $south_y MY  5 $west_inner $south_y R0 \
        6 $east_inner $south_y MY  7 $east_outer $south_y R0] {
    place_bank [dict get $correction_banks $bank] $x $y $orient
}

# Image banks on the west (MY) and east (R0) edges, next to the bands, so
# that the middle of each edge stays free for the port pins.
set middle_y0 [expr {ceil(($south_y + $bank_height + $band_gap) / $macro_grid_y) * $macro_grid_y}]
set middle_y1 [expr {floor(($north_y - $band_gap - $image_height) / $macro_grid_y) * $macro_grid_y}]
set image_east_x [expr {$core_x1 - $image_width}]
foreach {bank x y orient} [list \
        0 $core_x0 $middle_y1 MY  1 $image_east_x $middle_y1 R0 \
        2 $core_x0 $middle_y0 MY  3 $image_east_x $middle_y0 R0] {
    place_bank [dict get $image_banks $bank] $x $y $orient
}
set pin_window_y0 [expr {$middle_y0 + $image_height}]
set pin_window_y1 $middle_y1
if {$pin_window_y1 - $pin_window_y0 < 10.0} {
    error "floorplan: only [expr {$pin_window_y1 - $pin_window_y0}] um between the image banks"
}
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "floorplan: %-50s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# ROWS AND TAPS
# Rows stop a pin-side halo short of each bank. The outer sides of the
# banks lie on the core edge, so the one halo serves both sides.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_pin_side -halo_width_y $halo_other

# BLOCKAGES
# Gaps of under the blockage width between two banks, or between a bank
# and the core edge, would hold a few stranded cells that no tap reaches.
proc gap_region {a b limit} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {$overlap_x > 0 && $gap_y > 0 && $gap_y < $limit} {
        return [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    }
    if {$overlap_y > 0 && $gap_x > 0 && $gap_x < $limit} {
        return [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    }
    return {}
}

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_count [llength $boxes]
lassign [list [to_dbu $core_x0] [to_dbu $core_y0] [to_dbu $core_x1] [to_dbu $core_y1]] cx0 cy0 cx1 cy1
lappend boxes [list [expr {$cx0 - 1}] $cy0 $cx0 $cy1] [list $cx1 $cy0 [expr {$cx1 + 1}] $cy1] \
    [list $cx0 [expr {$cy0 - 1}] $cx1 $cy0] [list $cx0 $cy1 $cx1 [expr {$cy1 + 1}]]
# A level that sets open_pin_gaps leaves a gap in front of a bank's pin face
# open, for the read registers and hold buffers. Pins face east on MY banks
# and west on R0 banks.
set pin_faces {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend pin_faces [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    }
}
set blockages 0
set open_gaps 0
for {set i 0} {$i < $macro_count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        set region [gap_region [lindex $boxes $i] [lindex $boxes $j] [to_dbu $blockage_gap]]
        if {$region ne ""} {
            lassign $region rx0 ry0 rx1 ry1
            set faces [list [lindex $pin_faces $i]]
            if {$j < $macro_count} {
                lappend faces [lindex $pin_faces $j]
            }
            set beside [expr {$rx1 - $rx0 == ([lindex $boxes $j 0] > [lindex $boxes $i 2]
                ? [lindex $boxes $j 0] - [lindex $boxes $i 2] : [lindex $boxes $i 0] - [lindex $boxes $j 2])}]
            if {$open_pin_gaps && $beside && ($rx0 in $faces || $rx1 in $faces)} {
                incr open_gaps
                continue
            }
            odb::dbBlockage_create $block {*}$region
            incr blockages
        }
    }
}
puts "floorplan: $blockages placement blockages in narrow gaps, $open_gaps gaps left open at pin faces"

# A level that sets cut_blocked_rows drops each row piece that lies across
# its whole length under a blockage, with its taps, so that no fixed cell
# stands there.
if {$cut_blocked_rows} {
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
                && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
                foreach inst [$block getInsts] {
                    set inside [$inst getBBox]
                    if {[$inside xMin] >= [$box xMin] && [$inside xMax] <= [$box xMax]
                        && [$inside yMin] >= [$box yMin] && [$inside yMax] <= [$box yMax]} {
                        odb::dbInst_destroy $inst
                    }
                }
                odb::dbRow_destroy $row
                incr cut
                break
            }
        }
    }
    puts "floorplan: $cut row pieces under blockages dropped"
}

# PINS
source [file join $flow_dir pins.tcl]

# POWER GRID
source [file join $flow_dir power_grid.tcl]

# SCAN FLOPS
swap_scan_flops
global_connect

# BANK CLOCK GATES
# Each gate that drives a bank clock pin keeps its cell and its output net
# from here on, so no repair resizes it or buffers the pin's net.
foreach gate [bank_clock_gates] {
    set_dont_touch [get_cells [$gate getName]]
    set_dont_touch [get_nets [[[$gate findITerm GCLK] getNet] getName]]
}

save_stage floorplan 1
report_design_area
