source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# As in release 1.0, the layout is timed in functional mode with scan_en
# left free, so that the shift paths get hold repair and scan_en a buffer tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 475 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
