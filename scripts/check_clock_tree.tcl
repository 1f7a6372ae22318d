# usage: CLOCK_DB=LAYOUT.odb|LAYOUT.def [CLOCK_SPEF=FILE|DIR] openroad -no_splash -exit scripts/check_clock_tree.tcl
# A SPEF directory holds one file a corner, named after it (ss, tt, ff, or slow, typical, fast).

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set checked_clocks [list $clock_port hclk]
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc finish {} {
    if {$::failures} {
        puts "check_clock_tree: $::failures failures"
        exit 1
    }
    puts "check_clock_tree: passed"
    exit 0
}

set database $::env(CLOCK_DB)
if {![file exists $database]} {
    fail "no layout $database"
    finish
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
}

# LIBERTY BY CORNER
# Every Vt is read at each corner. The SRAM macros have one typical view,
# which all three corners share.
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
set corners {ss tt ff}
define_corners {*}$corners
foreach {corner process} {ss SS tt TT ff FF} {
    foreach vt {R L SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib.gz]
        }
        read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib]
    }
    read_liberty -corner $corner [file join $lib_dir $image_bank_master.lib]
    read_liberty -corner $corner [file join $lib_dir $correction_bank_master.lib]
}

# LAYOUT
if {[file extension $database] eq ".def"} {
    set lef_dir [file join $::env(PLATFORM_DIR) lef]
    read_lef [file join $::env(TECH_DIR) asap7_tech_7m.lef]
    foreach vt {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [file join $lef_dir $image_bank_master.lef]
    read_lef [file join $lef_dir $correction_bank_master.lef]
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
read_sdc [file join $root [dict get $mode_constraints func]]
source [file join $::env(TECH_DIR) setRC_7m.tcl]
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} elseif {[file isdirectory $spef]} {
    set aliases {ss {ss slow} tt {tt typ typical} ff {ff fast}}
    foreach corner $corners {
        set found ""
        foreach file [glob -nocomplain -directory $spef *.spef] {
            set stem [string tolower [file rootname [file tail $file]]]
            if {$stem in [dict get $aliases $corner]} {
                set found $file
            }
        }
        if {$found eq ""} {
            fail "no SPEF for corner $corner in $spef"
            finish
        }
        read_spef -corner $corner $found
    }
    set parasitics "extracted, one SPEF a corner from $spef"
} elseif {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted from $spef"
} else {
    fail "no SPEF $spef"
    finish
}
puts "layout $database, parasitics $parasitics"

# TREE PRESENT
# A clock port that drives register or macro clock pins itself has no tree,
# and its figures would mean nothing.
foreach clock $checked_clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $clock"
        continue
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            incr direct
        }
    }
    if {$direct} {
        fail "no clock tree on $clock: the port drives $direct clock pins of registers, gates and macros itself"
    }
}

# MACRO CLOCK PINS
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            if {[$iterm getNet] ne "NULL"} {
                lappend macro_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}

# INSERTION AND SKEW
# Each figure is the late arrival of the rising edge at a clock pin, port
# driver, clock gates and derates included. Skew is the spread of those late
# arrivals over the clock's sinks at one corner.
foreach clock $checked_clocks {
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
        fail "$clock reaches no register"
        continue
    }
    # Write clock pins of the register files are not taken as register clock
    # pins, so every macro clock pin is added by name.
    set macro_count 0
    if {$clock eq $clock_port} {
        set sink_names {}
        foreach pin $sinks {
            dict set sink_names [string map {\\ {}} [get_full_name $pin]] 1
        }
        foreach name $macro_pins {
            if {![dict exists $sink_names $name]} {
                lappend sinks [get_pins $name]
            }
            incr macro_count
        }
    }

    foreach corner $corners {
        set latest ""
        set earliest ""
        set unread 0
        foreach pin $sinks {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                if {$unread < 3} {
                    fail "no rising arrival of $clock at [get_full_name $pin] ($corner): [string trim $text]"
                }
                incr unread
                continue
            }
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late [get_full_name $pin]]
            }
            if {$earliest eq "" || $late < [lindex $earliest 0]} {
                set earliest [list $late [get_full_name $pin]]
            }
        }
        if {$unread} {
            fail "$clock $corner: $unread sinks without an arrival"
            continue
        }
        lassign $latest insertion latest_pin
        lassign $earliest first earliest_pin
        set skew [expr {$insertion - $first}]
        set verdict ok
        if {$insertion > $insertion_limit} {
            fail [format "%s %s: insertion %.1f ps over %.0f ps at %s" $clock $corner $insertion $insertion_limit $latest_pin]
            set verdict miss
        }
        if {$skew > $skew_limit} {
            fail [format "%s %s: skew %.1f ps over %.0f ps, %s at %.1f ps against %s at %.1f ps" \
                $clock $corner $skew $skew_limit $latest_pin $insertion $earliest_pin $first]
            set verdict miss
        }
        puts [format "%-4s %s  insertion %6.1f ps  earliest %6.1f ps  skew %6.1f ps  %d sinks, %d macro pins  %s" \
            $clock $corner $insertion $first $skew [llength $sinks] $macro_count $verdict]
    }
}

finish
