set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir banks.tcl]
source [file join $flow_dir outline.tcl]

set platform_dir $::env(PLATFORM_DIR)
set tech_dir $::env(TECH_DIR)
set pnr_dir $::env(PNR_DIR)
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
file mkdir $pnr_dir

set_thread_count $::env(PNR_THREADS)

# LIBERTY BY CORNER
# The flow times the slow and the fast corner together. A timing view is
# written with its own corner alone. The SRAM macros have one typical view,
# which every corner reads.
if {![info exists corner_processes]} {
    set corner_processes {slow SS fast FF}
}
define_corners {*}[dict keys $corner_processes]
foreach {corner process} $corner_processes {
    foreach vt {R L SL} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release.lib.gz]
        }
        read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib]
    }
    read_liberty -corner $corner [file join $lib_dir $image_bank_master.lib]
    read_liberty -corner $corner [file join $lib_dir $correction_bank_master.lib]
}

proc read_physical_views {} {
    global tech_dir lef_dir image_bank_master correction_bank_master
    read_lef [file join $tech_dir asap7_tech_7m.lef]
    foreach vt {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [file join $lef_dir $image_bank_master.lef]
    read_lef [file join $lef_dir $correction_bank_master.lef]
}

proc read_constraints {} {
    global tech_dir dont_use_cells
    read_sdc $::env(SDC_FILE)
    source [file join $tech_dir setRC_7m.tcl]
    set_dont_use $dont_use_cells
}

proc load_stage {stage} {
    global pnr_dir
    read_db [file join $pnr_dir $stage.odb]
    read_constraints
}

# Every stage adds cells after the grid was built (scan outputs, tree and
# hold buffers, fill), so each one is tied to the supplies before it is saved.
proc save_stage {stage {with_def 0}} {
    global pnr_dir
    global_connect
    write_db [file join $pnr_dir $stage.odb]
    if {$with_def} {
        write_def [file join $pnr_dir $stage.def]
    }
}

# BANK CLOCK GATES
# A clock gate whose output drives a bank's clock pin, and that pin.
proc bank_clock_pin {gate} {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] isBlock]} {
            return $load
        }
    }
    return ""
}

proc bank_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [bank_clock_pin $inst] ne ""} {
            lappend gates $inst
        }
    }
    return $gates
}

# CLOCK FIGURES
# Insertion is the latest late arrival at a clock pin of the core clock, with
# the port driver, the gates and the derates. The latency spread is that
# arrival less the earliest early one, so it holds the derates' spread too and
# is larger than the skew, which the clock-tree check script measures.
proc report_clock_figures {stage} {
    global pnr_dir clock_port
    set figures [open [file join $pnr_dir clock_$stage.txt] w]
    puts $figures "corner insertion_ps latency_spread_ps"
    foreach corner [dict keys $::corner_processes] {
        sta::redirect_string_begin
        report_clock_latency -clock $clock_port -corner $corner -digits 1
        set text [sta::redirect_string_end]
        set insertion 0.0
        set spread 0.0
        foreach {line early late} [regexp -all -inline -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $text] {
            set insertion [expr {max($insertion, $late)}]
            set spread [expr {max($spread, $late - $early)}]
        }
        puts $figures [format "%s %.1f %.1f" $corner $insertion $spread]
        puts [format "clock %s %s: insertion %.1f ps, latency spread (late less early, derates in) %.1f ps" \
            $stage $corner $insertion $spread]
    }
    close $figures
}
