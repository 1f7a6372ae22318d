# PATH CLASSES
# Every setup endpoint below the margin is grouped by the register (or port)
# that starts its worst path and the register that ends it, with bit indices
# and lane, set and slot numbers dropped, and the groups are listed by count.
source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(CLASS_STAGE)
set margin $::env(CLASS_MARGIN_PS)
set ::clock_tree_built [expr {$stage ne "place"}]
load_stage $stage
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$stage in {place cts}} {
    estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
}

proc register_group {pin} {
    set name [get_full_name $pin]
    regsub {/[^/]+$} $name {} name
    regsub -all {\\?\[\d+\\?\]} $name {[*]} name
    regsub -all {\$_[A-Z0-9_]+_?$} $name {} name
    return $name
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set groups {}
foreach end $ends {
    set key "[register_group [get_property $end startpoint]] -> [register_group [get_property $end endpoint]]"
    set slack [get_property $end slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}
set failing [llength [lmap end $ends {expr {[get_property $end slack] < 0 ? 1 : [continue]}}]]
puts [format "CLASSES %s: %d endpoints below %s ps, %d below 0" $stage [llength $ends] $margin $failing]
set rows {}
dict for {key value} $groups {
    lappend rows [concat $value [list $key]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count worst key
    puts [format "CLASS %5d %8.1f  %s" $count $worst $key]
}
report_worst_slack -max
report_tns -max
