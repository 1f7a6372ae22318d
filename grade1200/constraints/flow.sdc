source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# As in release 1.0, the layout is timed in functional mode with scan_en
# left free, so that the shift paths get hold repair and scan_en a buffer
# tree. Release 1.0's 475 ps budget leaves the tree 328 ps at 833 ps, and
# repair then worked on 5,900 scan-enable endpoints that sign-off times only
# in shift mode, at 10 ns. The grade gives scan_en the whole period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
