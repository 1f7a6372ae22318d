source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $route_source_stage
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $pnr_dir route_congestion.rpt] -congestion_iterations 50

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0
if {!$hold_alone} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
}
detailed_placement -max_displacement $max_displacement
global_route -start_incremental
global_route -end_incremental -congestion_report_file [file join $pnr_dir route_congestion_repair.rpt]
estimate_parasitics -global_routing
report_clock_figures global_route
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# FILL
# Fill goes in before the detailed route, so that the router sees the decap
# cells' metal and no wire is left too close to it.
filler_placement $fill_cells
check_placement -verbose
save_stage global_route

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $pnr_dir route_drc.rpt] -verbose 1

# ANTENNAS
# The technology LEF carries no antenna rules, so the check finds nothing
# to repair. It runs to show that.
check_antennas

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_stage route 1

# REPORTS
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_clock_figures route
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
