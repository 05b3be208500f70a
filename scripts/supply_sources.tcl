# Supply sources for sign-off's static drop, from the TopMetal1 straps of a floorplan's power grid

foreach name {ACM_SOURCES_ODB ACM_SOURCES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
read_db $::env(ACM_SOURCES_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# A source on every other strap of each net, and every 151.2 um along it at
# odd multiples of 75.6 um from the die's lower edge, as in revision A. We stop
# when the strap pitch is not 75.6 um, because the assumed chip-top grid would
# then need a fresh look rather than a quiet change of rule.
set layer TopMetal1
set spacing [expr {round(151.2 * $unit)}]
set die_bottom [[$block getDieArea] yMin]

proc microns {value} {
    if {$value % ($::unit / 100) != 0} {
        error "coordinate $value is off the 0.01 um grid"
    }
    return [format "%.2f" [expr {double($value) / $::unit}]]
}

set out [open $::env(ACM_SOURCES_OUT) w]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }

    # Strap centres and extents
    array unset top
    array unset bottom
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box getDX] >= [$box getDY]} {
                error "$name has a $layer wire that does not run north to south at x [microns [$box xMin]]"
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {![info exists top($centre)] || [$box yMax] > $top($centre)} {
                set top($centre) [$box yMax]
            }
            if {![info exists bottom($centre)] || [$box yMin] < $bottom($centre)} {
                set bottom($centre) [$box yMin]
            }
        }
    }
    set centres [lsort -integer [array names top]]
    if {[llength $centres] < 2} {
        error "$name has [llength $centres] $layer straps"
    }

    # Every other strap
    set chosen {}
    for {set index 0} {$index < [llength $centres]} {incr index} {
        set centre [lindex $centres $index]
        if {$index > 0 && $centre - [lindex $centres [expr {$index - 1}]] != $spacing / 2} {
            error "$name straps at [microns [lindex $centres [expr {$index - 1}]]] and [microns $centre] um are not 75.6 um apart"
        }
        if {$index % 2 == 0} {
            lappend chosen $centre
        }
    }

    # Points along each strap, a row of the list for each height
    set highest 0
    foreach centre $chosen {
        if {$top($centre) > $highest} {
            set highest $top($centre)
        }
    }
    set rows {}
    set count 0
    for {set y [expr {$die_bottom + $spacing / 2}]} {$y <= $highest} {incr y $spacing} {
        set row {}
        foreach centre $chosen {
            if {$y >= $bottom($centre) && $y <= $top($centre)} {
                lappend row "\[\"$layer\", [microns $centre], [microns $y]\]"
            }
        }
        if {[llength $row] > 0} {
            lappend rows "    [join $row {, }],"
            incr count [llength $row]
        }
    }

    puts $out "sources.$name = \["
    puts $out [join $rows "\n"]
    puts $out "\]"
    puts "$name: $count sources, [llength $chosen] of [llength $centres] straps, [llength $rows] heights"
}
close $out
