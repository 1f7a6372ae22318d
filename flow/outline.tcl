# OUTLINE OF A RELEASED LAYOUT
# A layout that must drop into the place of an earlier one takes that
# layout's die, core and pins from its DEF. The core is the extent of the
# rows, which the banks and their halos only cut.
proc read_def_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc def_outline {path} {
    set text [read_def_text $path]
    regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> units
    regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> dx0 dy0 dx1 dy1
    set rows [regexp -all -inline -line {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text]
    if {![info exists units] || ![info exists dx0] || [llength $rows] == 0} {
        error "outline: no units, die area or rows in $path"
    }
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $::site_name]
        if {$site ne "NULL"} {
            set row_height [expr {round([$site getHeight] * $units / double([$library getDbUnitsPerMicron]))}]
        }
    }
    set cx0 {}
    foreach {line site x y count step} $rows {
        set x1 [expr {$x + $count * $step}]
        set y1 [expr {$y + $row_height}]
        if {$cx0 eq ""} {
            lassign [list $x $y $x1 $y1] cx0 cy0 cx1 cy1
        }
        lassign [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]] \
            cx0 cy0 cx1 cy1
    }
    set scale [expr {1.0 / $units}]
    return [dict create \
        die [lmap value [list $dx0 $dy0 $dx1 $dy1] {expr {$value * $scale}}] \
        core [lmap value [list $cx0 $cy0 $cx1 $cy1] {expr {$value * $scale}}]]
}

# Each signal pin goes back on its layer, shape and place, so the pin order
# follows. The supply pins are the grid's straps and come with the grid.
proc place_pins_from_def {path} {
    set text [read_def_text $path]
    regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> units
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "outline: no pins in $path"
    }
    set placed 0
    foreach pin [regexp -all -inline {\n\s*- [^;]*;} $section] {
        if {[string match "*+ SPECIAL*" $pin]} {
            continue
        }
        if {![regexp {^\s*- (\S+) } [string trimleft $pin "\n"] -> name] ||
            ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $pin -> layer x0 y0 x1 y1] ||
            ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N } $pin -> px py]} {
            error "outline: pin not read in $path: [string trim $pin]"
        }
        set name [string map {\\ {}} $name]
        set center [list [expr {($px + ($x0 + $x1) / 2.0) / $units}] [expr {($py + ($y0 + $y1) / 2.0) / $units}]]
        set size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
        place_pin -pin_name $name -layer $layer -location $center -pin_size $size
        incr placed
    }
    set signals 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "outline: $placed pins in $path for $signals signal ports"
    }
    puts "outline: $placed pins placed from $path"
}

# RELEASED PIN ORDER
# The signal pins of each edge of a released abstract, sorted along the
# edge, each by the centre of its first shape.
proc released_order {path} {
    set channel [open $path r]
    set edges [dict create left {} right {} bottom {} top {}]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*SIZE ([\d.]+) BY ([\d.]+) ;} $line -> width height]} {
            continue
        }
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set name $pin
            set signal 0
            set shape {}
        } elseif {$name ne "" && [regexp {^\s*USE SIGNAL ;} $line]} {
            set signal 1
        } elseif {$name ne "" && $shape eq "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            set shape [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        } elseif {$name ne "" && [regexp {^  END (\S+)$} $line -> pin] && $pin eq $name} {
            if {$signal} {
                if {$shape eq "" || ![info exists width]} {
                    close $channel
                    error "pins: pin $name has no shape or the abstract no size in $path"
                }
                lassign $shape x y
                set edge [lindex [lsort -real -index 1 [list [list left $x] [list right [expr {$width - $x}]] \
                    [list bottom $y] [list top [expr {$height - $y}]]]] 0 0]
                dict lappend edges $edge [list [expr {$edge in {left right} ? $y : $x}] $name]
            }
            set name ""
        }
    }
    close $channel
    dict for {edge pins} $edges {
        dict set edges $edge [lmap pin [lsort -real -index 0 $pins] {lindex $pin 1}]
    }
    return $edges
}
