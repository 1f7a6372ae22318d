source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

load_stage floorplan

# GLOBAL PLACEMENT
# A first pass without the pins gives place_pins the cells' positions, and
# the timing-driven pass then starts from the pins in their final slots.
set_placement_padding -global -left $place_pad -right $place_pad
global_placement -skip_io -density $place_density
source [file join $flow_dir pins.tcl]
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
# Spares are placed before the chains are stitched, so that the spare flops
# join them and the block stays fully scanned.
if {[llength $spare_cells]} {
    source [file join $flow_dir spares.tcl]
}

# SCAN CHAINS
stitch_scan_chains

# PORT BUFFERS
# The nets between ports and their buffers are held, so that no later repair
# takes a buffer away and hangs logic on the port itself.
buffer_ports -inputs -outputs
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets -of_objects $port]
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 $tie_low/L
repair_tie_fanout -separation 2 $tie_high/H
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

save_stage place 1

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
# A global route of the placed design shows the congestion. Its result is
# not kept.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -allow_congestion -congestion_report_file [file join $pnr_dir place_congestion.rpt]
