set view_mode $::env(VIEW_MODE)
if {[info exists ::env(VIEW_CORNER)]} {
    set view_corner $::env(VIEW_CORNER)
    set corner_processes [list $view_corner [string toupper $view_corner]]
}
source [file join [file dirname [info script]] setup.tcl]
set views_dir $::env(VIEWS_DIR)
set sdc [dict get $mode_constraints $view_mode]

read_db [file join $pnr_dir final.odb]
set ::clock_tree_built 1

# CONSTRAINT VIEW
# The mode's own file is written out with the files that it sources, and each
# port-budget reference becomes the register pin that sign-off's helper picks
# on this layout, so the view reads without the sign-off installation.
# write_sdc gave every port bit its own lines instead, 300 KB a mode.
proc resolve_constraints {path} {
    set channel [open $path r]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set text {}
    foreach line $lines {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] ([^]]+)\]$} $line -> parts]} {
            append text [resolve_constraints [file join [file dirname $path] {*}$parts]] \n
        } elseif {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
            continue
        } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
            set reference [dict get [at_mean_arrival $clock] -reference_pin]
            append text "# $clock budgets count from this register's clock pin, the one nearest the mean arrival.\n"
            append text "set $variable \[list -clock $clock -reference_pin \[get_pins {[get_full_name $reference]}\]\]\n"
        } elseif {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival} $line]} {
            error "constraint view: cannot resolve '$line' in $path"
        } else {
            append text $line \n
        }
    }
    return [string trimright $text \n]\n
}

# TIMING VIEW
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the level above. The clock ports
# get no driving cell, since the chip's own clock buffer drives them and its
# delay must not enter every arc of the view.
if {[info exists view_corner]} {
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
    read_sdc $sdc
    source [file join $tech_dir setRC_7m.tcl]
    set_propagated_clock [all_clocks]
    read_spef [file join $views_dir projector.spef]
    write_timing_model -corner $view_corner -library_name projector_$view_corner \
        [file join $views_dir projector_$view_corner.lib]
} else {
    read_sdc $sdc
    source [file join $tech_dir setRC_7m.tcl]
    set_propagated_clock [all_clocks]
    read_spef [file join $views_dir projector.spef]
    set view [open [file join $views_dir projector_$view_mode.sdc] w]
    puts -nonewline $view [resolve_constraints $sdc]
    close $view
}
