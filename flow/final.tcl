source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $final_source_stage

# SETUP AFTER HOLD
# A level that repairs hold with the fast corner alone reads setup at the
# slow corner here, from the extracted wires, and stops if hold buffers
# broke it.
if {$hold_alone} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set setup_after_hold [sta::worst_slack -max -corner slow]
    puts [format "final: setup %.1f ps at the slow corner after the hold repair" $setup_after_hold]
    if {$setup_after_hold < 0} {
        error "final: hold repair broke setup at the slow corner"
    }
}
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# LAYOUT
write_db [file join $pnr_dir final.odb]
write_def [file join $pnr_dir projector.def]

# NETLIST AND ABSTRACT
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}] [file join $views_dir projector.v]
write_abstract_lef -bloat_occupied_layers [file join $views_dir projector.lef]

# PARASITICS
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $views_dir projector.spef]
