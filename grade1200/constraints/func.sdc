# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2857 [get_ports hclk]
set crossing_bound 833

# TEST CONTROLS
# Functional mode: shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The port budgets, derates and crossings are release 1.0's.
source [file join [file dirname [info script]] .. .. constraints common.sdc]

# SCAN PORTS
# The chains rest in this mode, and their ends keep the tile port's budget so
# that they stay timed. Chain 15 holds the hclk flops.
foreach {chains clock} [list {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} $core {15} $bus] {
    foreach chain $chains {
        set_input_delay {*}$clock -max 475 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$clock -max 475 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
    }
}
