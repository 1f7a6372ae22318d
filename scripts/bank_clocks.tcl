# usage: BANK_DB=LAYOUT.odb [BANK_CORNER=tt|ss|ff] [BANK_SPEF=FILE] laypnr -exit scripts/bank_clocks.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set database $::env(BANK_DB)
set corner tt
if {[info exists ::env(BANK_CORNER)]} {
    set corner $::env(BANK_CORNER)
}
if {![file exists $database]} {
    puts "FAIL no layout $database"
    exit 1
}

# LIBERTY AND LAYOUT
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
set process [string toupper $corner]
foreach vt {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib.gz]
    }
    read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib]
}
read_liberty [file join $lib_dir $image_bank_master.lib]
read_liberty [file join $lib_dir $correction_bank_master.lib]
read_db $database
set block [ord::get_db_block]
read_sdc [file join $root [dict get $mode_constraints func]]
source [file join $::env(TECH_DIR) setRC_7m.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""} {
    read_spef $::env(BANK_SPEF)
    set parasitics "extracted from $::env(BANK_SPEF)"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "layout $database, corner $corner, parasitics $parasitics"

# REGISTERS
set arrivals {}
foreach pin [all_registers -clock $clock_port -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $master]} {
        continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
puts [format "registers: %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps" \
    $count [lindex $arrivals 0] [lindex $arrivals end] $mean]

# BANK CLOCK PINS
set failures 0
puts [format "%-48s %-5s %9s %9s %8s %9s %8s" bank pin arrival_ps vs_mean slew_ps gate_clk gate]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [string map {\\ {}} "[$inst getName]/$name"]]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set driver ""
        set gate_arrival ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            set gate_arrival [format %.1f [get_property [get_pins [string map {\\ {}} "[$driver getName]/CLK"]] arrival_max_rise]]
            set gate_master [[$driver getMaster] getName]
        } else {
            set gate_master [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}]
        }
        puts [format "%-48s %-5s %9.1f %9.1f %8.1f %9s %s" [$inst getName] $name $arrival \
            [expr {$arrival - $mean}] $slew $gate_arrival $gate_master]
    }
}

# HOLD BUFFERS
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "hold buffers: $hold_buffers named hold*"
