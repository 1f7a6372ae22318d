# usage: TIMING_SIDE=flat|model VIEW_CORNER=ss|tt|ff TIMING_TABLE=FILE [MODEL_LIB=LIB MODEL_WRAPPER=V]
#        openroad -no_splash -exit scripts/check_views_timing.tcl
# Writes one row a port and check: kind, port, clock, period and value in ps.

set view_corner $::env(VIEW_CORNER)
set corner_processes [list $view_corner [string toupper $view_corner]]
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow setup.tcl]
set views_dir $::env(VIEWS_DIR)
set side $::env(TIMING_SIDE)

# DESIGN
read_physical_views
if {$side eq "flat"} {
    read_verilog [file join $views_dir projector.v]
    link_design projector
} elseif {$side eq "model"} {
    read_liberty -corner $view_corner $::env(MODEL_LIB)
    read_lef [file join $views_dir projector.lef]
    read_verilog $::env(MODEL_WRAPPER)
    link_design projector_model
} else {
    error "TIMING_SIDE must be flat or model, not $side"
}

# CONSTRAINTS
# Both sides read the mode's own file, as the view was written from it, with
# no driving cell on the clocks. Every port delay is read as 0 against its own
# clock, so that a port's slack gives its requirement directly.
set clock_ports [list $clock_port hclk]
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::clock_ports} {
            lappend ports $port
        }
    }
    set_driving_cell_of_ports {*}[lrange $args 0 end-1] $ports
}

set port_clock [dict create]
foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_as_read
    proc $command {args} [string map [list COMMAND $command] {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        foreach port [lindex $args end] {
            dict set ::port_clock [get_full_name $port] $clock
        }
        COMMAND_as_read {*}[lreplace $args end-1 end-1 0]
    }]
}

read_sdc [file join $root [dict get $mode_constraints func]]
set_clock_uncertainty 0 [all_clocks]

# rst_n has no port delay, only a bound that ignores clock latency, which no
# check arc of a Liberty cell can hold. The bound is dropped on both sides, so
# rst_n is left untimed and reported as not compared.
unset_path_exceptions -setup -from [get_ports rst_n]

set_propagated_clock [all_clocks]
if {$side eq "flat"} {
    source [file join $tech_dir setRC_7m.tcl]
    read_spef [file join $views_dir projector.spef]
}

# REQUIREMENTS
# setup and hold: what the port needs before and after the clock edge at the
# clock pin; late and early: clock to output. "none" is a check that no path
# carries. An unread input reads a slack of 0, so a path is looked for first.
proc value {direction object side slack period formula} {
    if {[llength [find_timing_paths $direction $object -path_delay $side]] == 0} {
        return none
    }
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return none
    }
    return [format %.2f [expr $formula]]
}

set table [open $::env(TIMING_TABLE).part w]
puts $table "# side $side corner $view_corner"
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
    if {$port in $clock_ports} {
        continue
    }
    set clock [expr {[dict exists $port_clock $port] ? [dict get $port_clock $port] : "-"}]
    set period [expr {$clock eq "-" ? 0.0 : [get_property [get_clocks $clock] period]}]
    set object [get_ports $port]
    puts $table [join [list setup $port $clock $period [value -from $object max [get_property $object slack_max] $period {$period - $slack}]]]
    puts $table [join [list hold $port $clock $period [value -from $object min [get_property $object slack_min] $period {-$slack}]]]
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    set clock [expr {[dict exists $port_clock $port] ? [dict get $port_clock $port] : "-"}]
    set period [expr {$clock eq "-" ? 0.0 : [get_property [get_clocks $clock] period]}]
    set object [get_ports $port]
    puts $table [join [list late $port $clock $period [value -to $object max [get_property $object slack_max] $period {$period - $slack}]]]
    puts $table [join [list early $port $clock $period [value -to $object min [get_property $object slack_min] $period {$slack}]]]
}
puts $table "# end"
close $table
file rename -force $::env(TIMING_TABLE).part $::env(TIMING_TABLE)
