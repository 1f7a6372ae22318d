# gatesyn tools/synth.tcl OUT_DIR LANES SDC TECH_DIR RTL_FILES..
lassign $argv out_dir lanes sdc tech_dir
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]

# LIBRARIES
# Slow corner, all three thresholds. RVT is read first and sets the units (ps, fF).
# The macros come last because their Liberty is in ns and pF.
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
    }
    read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [file join $lib_dir fakeram7_128x64.lib]
read_liberty [file join $lib_dir fakeregfile_128x64.lib]

# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx*. Scan flops are
# swapped in by the layout scripts, and clock gates come only from the RTL,
# whose instances stay. The x1p and xp sizes are barred as in the kit's platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDF* ICG* DHL* DLL*}

# A grade may bar more cells (SYNTH_DONT_USE), as the 1.2 GHz grade bars the
# AO32 cells whose minimum delay laypnr and OpenSTA time apart.
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}

# WIRES
read_lef [file join $tech_dir asap7_tech_7m.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $lef_dir fakeram7_128x64.lef]
read_lef [file join $lef_dir fakeregfile_128x64.lef]
flow_source [file join $tech_dir setRC_7m.tcl]

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the
# sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top projector -parameter LANES=$lanes {*}$rtl_files
link_design projector
# The grade's constraints source the shared ones from constraints/, which
# the reader may open only when named here.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

# AIM
# A grade whose layout loses more to wires than the estimate foresees builds
# for a share of its period (SYNTH_AIM), so that the adders keep that margin.
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) ne ""} {
    set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# SYNTHESIS
set_thread_count 4
synthesize -stages [file join $out_dir stages]

# REPORTS
report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cells.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 -group_path_count 5 > [file join $out_dir paths.txt]
report_self_check > [file join $out_dir self_check.txt]

write_netlist [file join $out_dir projector.v]

# THRESHOLD MIX
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set total [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]]
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total $share]
if {$share > 25.0} {
    error "SLVT share of [format %.1f $share]% is over the 25% target"
}
