source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $final_source_stage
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
