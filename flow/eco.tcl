source [file join [file dirname [info script]] setup.tcl]

# TIMING ECO
# The routed database is timed with extracted parasitics, and what still
# fails is repaired in place: buffers and sizes only, on the cells of the
# failing paths, with every other cell held where it stands. The changed
# nets are routed again incrementally and the fill is put back.
# The hold stage runs this script on the ECO's result, with the fast corner
# alone and hold repair only (flow/hold.tcl).
if {![info exists eco_from]} {
    set eco_from route
    set eco_to eco
    set eco_repairs [expr {$hold_alone ? {setup} : {setup hold}}]
}
set ::clock_tree_built 1
load_stage $eco_from
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rc_rules [file join $platform_dir rcx_patterns.rules]

extract_parasitics {*}[expr {$eco_extract_for_timing ? {-for_timing} : {}}] -ext_model_file $rc_rules
report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

if {("setup" ni $eco_repairs || $setup_before >= $eco_setup_margin)
    && ("hold" ni $eco_repairs || $hold_before >= $eco_hold_margin)} {
    puts "eco: nothing to repair"
    save_stage $eco_to 1
    exit
}

# REPAIR
# Cells that repair leaves as they are stay LOCKED while the new and resized
# ones are legalized around them.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
global_route -start_incremental
estimate_parasitics -global_routing
if {"setup" in $eco_repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {"hold" in $eco_repairs} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [expr {[dict size $masters] - [llength $held]}] not held"
detailed_placement -max_displacement $max_displacement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The wires of every net whose pins changed are drawn again.
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file [file join $pnr_dir eco_congestion.rpt]
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc [file join $pnr_dir eco_drc.rpt] -verbose 1
filler_placement $fill_cells
check_placement -verbose
save_stage $eco_to 1

# REPORTS
extract_parasitics {*}[expr {$eco_extract_for_timing ? {-for_timing} : {}}] -ext_model_file $rc_rules
report_clock_figures $eco_to
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach {corner check} {slow max fast min} {
    if {[dict exists $corner_processes $corner]} {
        report_checks -path_delay $check -corner $corner -group_path_count 5 -digits 1
    }
}
report_design_area
