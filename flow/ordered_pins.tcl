# PINS IN A RELEASED ORDER
# Sourced by pins.tcl for a level that keeps the order of a released
# layout's pins along each edge while its windows move. Each edge's pins,
# in the released order, are spread evenly over that edge's windows, on the
# tracks of the pin layer. The windows keep clear of every bank, so that no
# pin stands behind one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set image_banks [find_bank $image_bank_master g_image_bank]
set correction_banks [find_bank $correction_bank_master g_correction_bank]

# Pins go on the layer's tracks, evenly over the windows' joint length.
proc place_in_windows {edge layer windows names} {
    global die_x1 die_y1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch 0.048
    set offset 0.012
    set total 0.0
    foreach window $windows {
        set total [expr {$total + [lindex $window 1] - [lindex $window 0]}]
    }
    set count [llength $names]
    set step [expr {$total / $count}]
    if {$step < 2 * $pitch} {
        error "pins: $count pins on the $edge edge in [format %.2f $total] um"
    }
    set previous -1.0
    set index 0
    foreach name $names {
        set along [expr {($index + 0.5) * $step}]
        foreach window $windows {
            lassign $window low high
            if {$along <= $high - $low} {
                set at [expr {$low + $along}]
                break
            }
            set along [expr {$along - ($high - $low)}]
        }
        set at [expr {round(($at - $offset) / $pitch) * $pitch + $offset}]
        if {$at <= $previous} {
            set at [expr {$previous + $pitch}]
        }
        set previous $at
        switch $edge {
            left   { set location [list 0.042 $at]; set size {0.084 0.024} }
            right  { set location [list [expr {$die_x1 - 0.042}] $at]; set size {0.084 0.024} }
            bottom { set location [list $at 0.042]; set size {0.024 0.084} }
            top    { set location [list $at [expr {$die_y1 - 0.042}]]; set size {0.024 0.084} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
    puts [format "pins: %d on the %s edge in %d windows, %.3f um apart" $count $edge [llength $windows] $step]
}

# WINDOWS
# West and east: between each edge's image bank and the two bands. North:
# between groups 0 and 1. South: clk and rst_n just east of the south-west
# bank's pin face, the rest between groups 2 and 3.
set margin $pin_window_margin
set west_windows [list \
    [list [expr {[lindex [bank_box $correction_banks 4] 3] + $margin}] [expr {[lindex [bank_box $image_banks 0] 1] - $margin}]] \
    [list [expr {[lindex [bank_box $image_banks 0] 3] + $margin}] [expr {[lindex [bank_box $correction_banks 0] 1] - $margin}]]]
set east_windows [list \
    [list [expr {[lindex [bank_box $correction_banks 7] 3] + $margin}] [expr {[lindex [bank_box $image_banks 1] 1] - $margin}]] \
    [list [expr {[lindex [bank_box $image_banks 1] 3] + $margin}] [expr {[lindex [bank_box $correction_banks 3] 1] - $margin}]]]
set north_windows [list [list [expr {[lindex [bank_box $correction_banks 1] 2] + $halo_pin_side}] \
                              [expr {[lindex [bank_box $correction_banks 2] 0] - $halo_pin_side}]]]
set corner_start [expr {[lindex [bank_box $correction_banks 4] 2] + $halo_pin_side}]
set corner_windows [list [list $corner_start [expr {$corner_start + $corner_pin_span}]]]
set south_windows [list [list [expr {[lindex [bank_box $correction_banks 5] 2] + $halo_pin_side}] \
                              [expr {[lindex [bank_box $correction_banks 6] 0] - $halo_pin_side}]]]

set order [released_order $pin_order_view]
set south [dict get $order bottom]
set corner_names {}
set south_names {}
foreach name $south {
    if {$name in {clk rst_n}} {
        lappend corner_names $name
    } else {
        lappend south_names $name
    }
}
if {[lrange $south 0 [expr {[llength $corner_names] - 1}]] ne $corner_names} {
    error "pins: clk and rst_n do not lead the south edge of $pin_order_view"
}
place_in_windows left $pin_layer_horizontal $west_windows [dict get $order left]
place_in_windows right $pin_layer_horizontal $east_windows [dict get $order right]
place_in_windows top $pin_layer_vertical $north_windows [dict get $order top]
place_in_windows bottom $pin_layer_vertical $corner_windows $corner_names
place_in_windows bottom $pin_layer_vertical $south_windows $south_names

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set placed [expr {[llength [concat {*}[dict values $order]]]}]
if {$placed != $signals} {
    error "pins: $placed pins in $pin_order_view for $signals signal ports"
}
