if {$outline_def ne ""} {
    place_pins_from_def $outline_def
    return
}
if {$pin_order_view ne ""} {
    source [file join $flow_dir ordered_pins.tcl]
    return
}

set image_banks [find_bank $image_bank_master g_image_bank]
set correction_banks [find_bank $correction_bank_master g_correction_bank]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# EDGE WINDOWS
# West and east pins sit between the two image banks of their edge, north
# and south pins between the inner banks of the two rotation groups.
set row_window [list [lindex [bank_box $image_banks 2] 3] [lindex [bank_box $image_banks 0] 1]]
set east_window [list [lindex [bank_box $image_banks 3] 3] [lindex [bank_box $image_banks 1] 1]]
set north_window [list [expr {[lindex [bank_box $correction_banks 1] 2] + $halo_pin_side}] \
                       [expr {[lindex [bank_box $correction_banks 2] 0] - $halo_pin_side}]]
set south_window [list [expr {[lindex [bank_box $correction_banks 5] 2] + $halo_pin_side}] \
                       [expr {[lindex [bank_box $correction_banks 6] 0] - $halo_pin_side}]]
set corner_start [expr {[lindex [bank_box $correction_banks 4] 2] + $halo_pin_side}]
set corner_window [list $corner_start [expr {$corner_start + $corner_pin_span}]]

# The clock spine of the chip passes only the south-west corner.
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region bottom:[join $corner_window -]
set_io_pin_constraint -pin_names [port_names {row_*}] -region left:[join $row_window -]
set_io_pin_constraint -pin_names [port_names {ratio_* sum_*}] -region right:[join $east_window -]
set_io_pin_constraint -pin_names [port_names {tile_*}] -region top:[join $north_window -]
set_io_pin_constraint -pin_names [port_names {hclk ahb_* scan_*}] -region bottom:[join $south_window -]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 0 -min_distance 1 -min_distance_in_tracks
