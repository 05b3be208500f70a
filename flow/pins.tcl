# Pin placement from the team's pin order file

source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set plan [floorplan_bands $block]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set stretches [pin_stretches $block $plan]

# Pins alternate between two layers on each edge. The track grid is 0.48 um
# across and 0.42 um up.
set edge_layers {north {Metal2 Metal4} south {Metal2 Metal4} east {Metal3 Metal5} west {Metal3 Metal5}}

# Pin order file
set sections {}
set listed [dict create]
set file [open $::env(ACM_PIN_ORDER)]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^\[(\w+)\s+(\w+)\]$} $line -> edge stretch]} {
        if {![dict exists $stretches $edge,$stretch]} {
            utl::error FLW 920 "$::env(ACM_PIN_ORDER):$line_number: no stretch $stretch on the $edge edge."
        }
        lappend sections [list $edge $stretch]
        set pins($edge,$stretch) {}
        continue
    }
    if {![regexp {^(\w+)(?:\[(\d+):(\d+)\])?$} $line -> name high low] || ![llength $sections]} {
        utl::error FLW 921 "$::env(ACM_PIN_ORDER):$line_number: cannot read '$line'."
    }
    set key [join [lindex $sections end] ,]
    if {$high eq ""} {
        set names [list $name]
    } else {
        set step [expr {$high >= $low ? -1 : 1}]
        set names {}
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend names "$name\[$bit\]"
        }
    }
    foreach pin $names {
        if {[$block findBTerm $pin] eq "NULL"} {
            utl::error FLW 922 "$::env(ACM_PIN_ORDER):$line_number: the design has no pin $pin."
        }
        if {[dict exists $listed $pin]} {
            utl::error FLW 923 "$::env(ACM_PIN_ORDER):$line_number: $pin is listed twice."
        }
        dict set listed $pin $key
        lappend pins($key) $pin
    }
}
close $file

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        utl::error FLW 924 "Pin [$bterm getName] is missing from $::env(ACM_PIN_ORDER)."
    }
}

# Placement
# Each section spreads its pins evenly over its stretch, 5 um in from either
# end, west to east or south to north.
foreach section $sections {
    lassign $section edge stretch
    lassign [dict get $stretches $edge,$stretch] start end
    set names $pins($edge,$stretch)
    set count [llength $names]
    set first [expr {$start + 5.0}]
    set pitch [expr {$count > 1 ? ($end - $start - 10.0) / ($count - 1) : 0.0}]
    set layers [dict get $edge_layers $edge]
    set grid [expr {$edge in {north south} ? 0.48 : 0.42}]
    if {$count > 1 && $pitch < 2 * $grid} {
        utl::error FLW 925 "The $edge edge's $stretch stretch is too short for $count pins."
    }
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {round(($first + $index * $pitch) / $grid) * $grid}]
        set layer [lindex $layers [expr {$index % 2}]]
        set width [expr {2 * [[$tech findLayer $layer] getWidth] / $dbu}]
        switch $edge {
            north {set location [list $along $die_y1]; set size [list $width 1.0]}
            south {set location [list $along 0.0]; set size [list $width 1.0]}
            east {set location [list $die_x1 $along]; set size [list 1.0 $width]}
            west {set location [list 0.0 $along]; set size [list 1.0 $width]}
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
    }
    puts [format "Pins: %d on the %s edge, %s stretch, every %.2f um" $count $edge $stretch $pitch]
}
