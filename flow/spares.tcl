set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MIX
set group_masters {}
set group_width 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {master_name count} $spare_cells {
    foreach pattern $dont_use_cells {
        if {[string match $pattern $master_name]} {
            error "spares: $master_name is a dont_use cell ($pattern)"
        }
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend group_masters $master
        incr group_width [expr {[$master getWidth] + 2 * $place_pad * $site_width}]
    }
}
set tie_master [$db findMaster $tie_low]
incr group_width [expr {[$tie_master getWidth] + 2 * $place_pad * $site_width}]
set half_width [expr {$group_width / 2 + $site_width}]

# LOGIC AREA
# Rows stop a halo short of every bank, so a group that fits inside one row
# keeps off the banks and their halos. The narrow gaps are blocked apart.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc group_fits {x y} {
    global row_spans blockage_boxes half_width row_height
    if {![dict exists $row_spans $y]} {
        return 0
    }
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    set inside 0
    foreach span [dict get $row_spans $y] {
        lassign $span low high
        if {$x0 >= $low && $x1 <= $high} {
            set inside 1
        }
    }
    foreach box $blockage_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $row_height > $by0} {
            return 0
        }
    }
    return $inside
}

proc grid_points {pitch} {
    global core row_height
    set points {}
    set columns [expr {int([$core dx] / $pitch)}]
    set lines [expr {int([$core dy] / $pitch)}]
    set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
    set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2.0}]
    for {set line 0} {$line < $lines} {incr line} {
        set y [expr {$y_start + $line * $pitch}]
        set y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x_start + $column * $pitch)}]
            if {[group_fits $x $y]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# SPACING
# The groups stand on one square grid over the core, and only the points
# whose group fits in the logic area are kept. The pitch is the one whose
# count comes nearest to the settings' number of groups.
set best_pitch 0
set best_points {}
for {set pitch [expr {2 * $half_width}]} {$pitch < [$core dx] / 2} {incr pitch [expr {$dbu / 20}]} {
    set points [grid_points $pitch]
    if {$best_pitch == 0 || abs([llength $points] - $spare_groups) < abs([llength $best_points] - $spare_groups)} {
        set best_pitch $pitch
        set best_points $points
    }
}
if {[llength $best_points] == 0} {
    error "spares: no group fits in the logic area"
}

# Cells before the spares, tap and fill left out, for the share below.
set design_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        incr design_cells
    }
}

# GROUPS
# Every input is tied low by the group's own tie cell. The gates and their
# tie nets are dont_touch, so that no repair resizes, buffers or removes
# them. The flops stay free, because a dont_touch flop stops the clock-tree
# builder, and their clock pins go on the core clock so that the tree
# reaches them. Their scan enable is the port's, and their scan input is
# left to the chain stitching.
set clock_net [[$block findBTerm $clock_port] getNet]
set group 0
set by_master {}
foreach point $best_points {
    lassign $point x y
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $tie_net
    set cursor [expr {$x - $half_width + $site_width}]
    set index 0
    foreach master [concat [list $tie_master] $group_masters] {
        if {$index == 0} {
            set inst $tie
        } else {
            set base [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
            set inst [odb::dbInst_create $block $master "spare_${group}_${base}_$index"]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin eq "SE"} {
                    $iterm connect [port_net $scan_enable_port]
                } elseif {$pin eq "SI"} {
                    continue
                } else {
                    $iterm connect $tie_net
                }
            }
            if {![string match SDF* $base]} {
                $inst setDoNotTouch 1
            }
            dict incr by_master [$master getName]
        }
        incr cursor [expr {$place_pad * $site_width}]
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        incr cursor [expr {[$master getWidth] + $place_pad * $site_width}]
        incr index
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    incr group
}

# FIGURES
set spare_count [expr {$group * [llength $group_masters]}]
set figures [open [file join $pnr_dir spares.txt] w]
puts $figures [format "groups %d" $group]
puts $figures [format "cells_per_group %d" [llength $group_masters]]
puts $figures [format "spare_cells %d" $spare_count]
puts $figures [format "tie_cells %d" $group]
puts $figures [format "design_cells %d" $design_cells]
puts $figures [format "spare_share_pct %.2f" [expr {100.0 * $spare_count / $design_cells}]]
puts $figures [format "pitch_um %.2f" [expr {$best_pitch / double($dbu)}]]
foreach {master_name count} $spare_cells {
    puts $figures [format "cell %s %d" $master_name [dict get $by_master $master_name]]
}
close $figures
puts [format "spares: %d groups of %d cells, %d cells (%.2f%% of %d), pitch %.2f um, flops in the chains" \
    $group [llength $group_masters] $spare_count [expr {100.0 * $spare_count / $design_cells}] $design_cells \
    [expr {$best_pitch / double($dbu)}]]
