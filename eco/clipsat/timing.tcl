set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname [file dirname $eco_dir]] flow]

# One corner a session, as sign-off times them: with the slow library
# loaded too, the fast corner misses the extra XOR2 and XNOR2 arcs of the
# fast library.
set corner $::env(TIMING_CORNER)
set corner_processes [list $corner [dict get {slow SS fast FF} $corner]]
source [file join $flow_dir setup.tcl]

set ::clock_tree_built 1
read_db $::env(TIMING_DB)
read_constraints
set_propagated_clock [all_clocks]
# The extracted parasitics reach the timer only through a SPEF.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $pnr_dir timing_[file rootname [file tail $::env(TIMING_DB)]]_$corner.spef]
write_spef $spef
read_spef $spef

# PATHS
# The count's flops, and the spares that the edit uses.
set path_delay [dict get {slow max fast min} $corner]
set count_flops [get_cells {u_pass_control.clips*}]

if {$path_delay eq "max"} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
} else {
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}
report_checks -path_delay $path_delay -to [get_pins -of_objects $count_flops -filter "direction == input"] \
    -group_path_count 3 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
set spares {}
foreach net [get_nets -quiet clipsat_*] {
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        lappend spares [get_cells -of_objects $pin]
    }
}
if {[llength $spares]} {
    report_checks -path_delay $path_delay -through [get_pins -of_objects [get_cells $spares] -filter "direction == output"] \
        -group_path_count 8 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
}
