# SETUP AND HOLD IN ROUNDS
# One session of a round: setup with the slow corner alone, or hold with the
# fast corner alone. The timing ECO does the repair, and ends the session
# itself, with the database saved unchanged, when the check already meets its
# margin.
set flow_dir [file dirname [info script]]
set rounds_check $::env(ROUNDS_CHECK)
set corner_processes [dict get {setup {slow SS} hold {fast FF}} $rounds_check]
set eco_from $::env(ROUNDS_FROM)
set eco_to $::env(ROUNDS_TO)
set eco_repairs $rounds_check

# Without eco_extract_for_timing the timing ECO reads the routed layout
# without its wires, and a setup miss at the slow corner can go unseen.
source [file join $flow_dir settings.tcl]
if {!$eco_extract_for_timing} {
    error "rounds: the rounds need eco_extract_for_timing, or setup is read without the routed wires"
}
set rounds_margin [expr {$rounds_check eq "setup" ? $eco_setup_margin : $eco_hold_margin}]

# HOLD AIM
# The hold repair times estimated wires and can end a few ps short of its
# margin on the extracted ones. The next hold session then repairs to a
# higher margin, given in a settings file of its own, while the result is
# still judged against the level's margin.
set rounds_aim $rounds_margin
if {$rounds_check eq "hold" && [info exists ::env(ROUNDS_HOLD_AIM)] && $::env(ROUNDS_HOLD_AIM) ne ""} {
    set rounds_aim $::env(ROUNDS_HOLD_AIM)
    set aim_settings [file join $::env(PNR_DIR) $eco_to.tcl]
    set channel [open $aim_settings w]
    puts $channel "set eco_hold_margin $rounds_aim"
    close $channel
    lappend ::env(FLOW_SETTINGS) $aim_settings
    puts "rounds: the hold repair aims at $rounds_aim ps, judged against $rounds_margin ps"
}

source [file join $flow_dir eco.tcl]

# AFTER THE REPAIR
set slack [sta::worst_slack [expr {$rounds_check eq "setup" ? "-max" : "-min"}]]
puts [format "rounds: %s %.2f ps after the repair, margin %s ps, %s" $rounds_check $slack $rounds_margin \
    [expr {$slack >= $rounds_margin ? "met" : "short"}]]
if {$rounds_check eq "hold" && $slack < $rounds_margin} {
    puts "rounds: the next hold repair aims at [expr {$rounds_aim + int(ceil($rounds_margin - $slack))}] ps"
}
