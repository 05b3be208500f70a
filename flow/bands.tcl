# Band plan of the floorplan, used by the macro, pin and floorplan check scripts

# Returns a dict in microns: core {x0 y0 x1 y1}, row_height, halo, street
# (revision B's setting), the streets of N2 and S2, channel height, macro row
# width, east_column {x0 x1}, row_end {x} and strip {width} for each macro
# row, and one {y0 y1} for each band, north to south.
proc floorplan_bands {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / $dbu}]
    set y0 [expr {[$core yMin] / $dbu}]
    set x1 [expr {[$core xMax] / $dbu}]
    set y1 [expr {[$core yMax] / $dbu}]

    set site [[lindex [$block getRows] 0] getSite]
    set row_height [expr {[$site getHeight] / $dbu}]

    # The tallest SRAM sets the macro bands. A row holds one stream's three
    # SRAMs, so its width is that of one SRAM of each master, buffers twice.
    set macro_height 0.0
    set widths [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_height [expr {max($macro_height, [$master getHeight] / $dbu)}]
            if {[regexp {^u_eb0_(?:buffer|head)\W+u_(even|odd|queue)\W+u_macro$} [$inst getName] -> slot]} {
                dict set widths $slot [expr {[$master getWidth] / $dbu}]
            }
        }
    }
    set row_width 0.0
    foreach width [dict values $widths] {
        set row_width [expr {$row_width + $width}]
    }
    set band [expr {ceil($macro_height / $row_height - 1e-6) * $row_height}]
    set channel [expr {round($::env(ACM_CHANNEL) / $row_height) * $row_height}]
    set halo $::env(ACM_MACRO_HALO)

    set plan [dict create core [list $x0 $y0 $x1 $y1] row_height $row_height \
        halo $halo street $::env(ACM_STREET) \
        street_N2 $::env(ACM_STREET_N2) street_S2 $::env(ACM_STREET_S2) \
        channel $channel row_width $row_width \
        east_column [list [expr {$x1 - $::env(ACM_EAST_COLUMN)}] $x1]]
    dict set plan N1 [list [expr {$y1 - $band}] $y1]
    dict set plan eband_channel [list [expr {$y1 - $band - $channel}] [expr {$y1 - $band}]]
    dict set plan N2 [list [expr {$y1 - 2 * $band - $channel}] [expr {$y1 - $band - $channel}]]
    dict set plan S2 [list [expr {$y0 + $band + $channel}] [expr {$y0 + 2 * $band + $channel}]]
    dict set plan microwave_channel [list [expr {$y0 + $band}] [expr {$y0 + $band + $channel}]]
    dict set plan S1 [list $y0 [expr {$y0 + $band}]]
    dict set plan spine [list [lindex [dict get $plan S2] 1] [lindex [dict get $plan N2] 0]]

    # Nominal row ends, halo included, before place_macro's shift onto tracks
    foreach {row spacing} [list N1 $halo N2 $::env(ACM_STREET_N2) S2 $::env(ACM_STREET_S2) S1 $halo] {
        set end [expr {$x0 + $row_width + 2 * $spacing + $halo}]
        dict set plan row_end $row $end
        dict set plan strip $row [expr {$x1 - $end}]
    }
    return $plan
}

# Stretches of each edge, in microns along it, keyed edge,name. The north and
# south interfaces use the ones that ACM_NORTH_PINS and ACM_SOUTH_PINS name:
# revision A keeps them in the east column, the compact derivative spreads
# them from the end of N1 or S1 to the die's corner.
proc pin_stretches {block plan} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die_x1 [expr {[[$block getDieArea] xMax] / $dbu}]
    lassign [dict get $plan east_column] column_x0 column_x1
    set column_middle [expr {($column_x0 + $column_x1) / 2}]
    return [dict create \
        west,eband_channel [dict get $plan eband_channel] \
        west,spine [dict get $plan spine] \
        east,upper [list [lindex [dict get $plan N2] 0] [lindex [dict get $plan N1] 1]] \
        east,lower [list [lindex [dict get $plan S1] 0] [lindex [dict get $plan S2] 1]] \
        north,east_column_west [list $column_x0 $column_middle] \
        north,east_of_N1 [list [dict get $plan row_end N1] $die_x1] \
        south,east_column [list $column_x0 $column_x1] \
        south,east_of_S1 [list [dict get $plan row_end S1] $die_x1]]
}

# Pockets: the part of a macro band beside an SRAM shorter than the band,
# keyed by the SRAM's name, each a dict of band, box {x0 y0 x1 y1} in microns
# and opens, the band on the pocket's open side ("" at the core's edge).
proc band_pockets {block plan} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set row_height [dict get $plan row_height]
    set sides {N1 {eband_channel ""} N2 {spine eband_channel} S2 {microwave_channel spine} S1 {"" microwave_channel}}
    set pockets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / $dbu}]
        set y0 [expr {[$box yMin] / $dbu}]
        set x1 [expr {[$box xMax] / $dbu}]
        set y1 [expr {[$box yMax] / $dbu}]
        dict for {band neighbours} $sides {
            lassign [dict get $plan $band] band_y0 band_y1
            if {$y0 < $band_y0 - 0.001 || $y1 > $band_y1 + 0.001} {
                continue
            }
            lassign $neighbours below above
            if {$y0 - $band_y0 > $band_y1 - $y1} {
                set pocket [list $x0 $band_y0 $x1 $y0]
                set opens $below
            } else {
                set pocket [list $x0 $y1 $x1 $band_y1]
                set opens $above
            }
            if {[lindex $pocket 3] - [lindex $pocket 1] > $row_height} {
                dict set pockets [$inst getName] [dict create band $band box $pocket opens $opens]
            }
        }
    }
    return $pockets
}
