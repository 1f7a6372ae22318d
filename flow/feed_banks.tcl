# BANKS ON FEED POINTS
# Sourced by the floorplan for a level whose banks each stand on a feed
# point of their own. The points lie on a grid of feed_pitch counted and
# centred over the core, as the power sources are generated: for the
# compact core four columns by three rows.
proc feed_grid {low high} {
    global feed_pitch
    set count [expr {int(floor(($high - $low) / $feed_pitch)) + 1}]
    set start [expr {$low + (($high - $low) - ($count - 1) * $feed_pitch) / 2.0}]
    set points {}
    for {set step 0} {$step < $count} {incr step} {
        lappend points [expr {$start + $step * $feed_pitch}]
    }
    return $points
}
set feed_columns [feed_grid $core_x0 $core_x1]
set feed_rows [feed_grid $core_y0 $core_y1]
if {[llength $feed_columns] != 4 || [llength $feed_rows] != 3} {
    error "floorplan: [llength $feed_columns] x [llength $feed_rows] feed points, the arrangement wants 4 x 3"
}
puts "floorplan: feed columns [lmap x $feed_columns {format %.3f $x}], rows [lmap y $feed_rows {format %.3f $y}]"

# CORRECTION BANKS
# Groups 0 and 1 stand in the north band and groups 2 and 3 in the south
# band, flush with the core's edge, one bank on each column. Bank 2r (MY,
# pins east) and bank 2r+1 (R0, pins west) of a group face each other
# across the group's read-modify-write logic.
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0
foreach {bank column y orient} [list \
        0 0 $north_y MY  1 1 $north_y R0  2 2 $north_y MY  3 3 $north_y R0 \
        4 0 $south_y MY  5 1 $south_y R0  6 2 $south_y MY  7 3 $south_y R0] {
    set x [expr {[lindex $feed_columns $column] - $bank_width / 2}]
    place_bank [dict get $correction_banks $bank] $x $y $orient
}

# IMAGE BANKS
# The middle row on the macro grid, the outer two flush with the west (MY)
# and east (R0) edges, the inner two centred on the inner columns. In
# "centre" the inner banks face the crossbar between them; in "pairs" each
# inner bank faces the edge bank of its side across a shared read area.
set image_y [expr {$core_y0 + round(([lindex $feed_rows 1] - $image_height / 2 - $core_y0) / $macro_grid_y) * $macro_grid_y}]
set inner_west [expr {[lindex $feed_columns 1] - $image_width / 2}]
set inner_east [expr {[lindex $feed_columns 2] - $image_width / 2}]
switch $bank_arrangement {
    centre { set inner_orients {MY R0} }
    pairs  { set inner_orients {R0 MY} }
    default { error "floorplan: unknown bank arrangement $bank_arrangement" }
}
foreach {bank x orient} [list \
        0 $core_x0 MY  2 $inner_west [lindex $inner_orients 0] \
        3 $inner_east [lindex $inner_orients 1]  1 [expr {$core_x1 - $image_width}] R0] {
    place_bank [dict get $image_banks $bank] $x $image_y $orient
}
puts "floorplan: bank arrangement $bank_arrangement"
