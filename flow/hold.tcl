# HOLD REPAIR WITH THE FAST CORNER ALONE
# Sign-off times each corner in a session of its own. With the slow corner
# loaded beside it, the flow's hold reading at the fast corner differed from
# sign-off's, so a level that sets hold_alone repairs hold here instead: after
# the tree on the placed database (HOLD_FROM=cts), and after the timing ECO on
# the routed one (HOLD_FROM=eco), where the ECO script does the work.
set corner_processes {fast FF}
set hold_from $::env(HOLD_FROM)
set hold_to $::env(HOLD_TO)

if {$hold_from ne "cts"} {
    set eco_from $hold_from
    set eco_to $hold_to
    set eco_repairs hold
    source [file join [file dirname [info script]] eco.tcl]
    exit
}

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $hold_from
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
save_stage $hold_to

# REPORTS
estimate_parasitics -placement
report_clock_figures $hold_to
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_design_area
