# SRAM placement in the plan's bands

source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set plan [floorplan_bands $block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set halo [dict get $plan halo]

# Macros by name
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^u_(eb[01]|mw[01])_(?:buffer|head)\W+u_(even|odd|queue)\W+u_macro$} [$inst getName] -> stream slot]} {
        utl::error FLW 910 "Macro [$inst getName] has no place in the floorplan."
    }
    dict set macros $stream $slot $inst
}
if {[llength [dict keys $macros]] != 4} {
    utl::error FLW 911 "Expected SRAMs of four streams, found [dict keys $macros]."
}

# Rows of macros
# N1 and S1 lie against the core edge with only their halos between them. N2
# and S2 face their channels and leave streets to the spine. Every row runs
# buffer A (even words), buffer B (odd words) and the descriptor SRAM from the
# west edge, all pins on the side that faces the channel. place_macro moves each
# SRAM east by under one track so that its Metal2 pins sit on tracks.
set rows {
    eb0 N1 R0 top    halo
    eb1 N2 MX top    street_N2
    mw0 S2 R0 bottom street_S2
    mw1 S1 MX bottom halo
}
foreach {stream band orientation edge spacing} $rows {
    lassign [dict get $plan $band] band_y0 band_y1
    set gap [dict get $plan $spacing]
    set x $core_x0
    foreach slot {even odd queue} {
        if {![dict exists $macros $stream $slot]} {
            utl::error FLW 912 "No $slot SRAM found for stream $stream."
        }
        set inst [dict get $macros $stream $slot]
        set height [expr {[[$inst getMaster] getHeight] / $dbu}]
        set y [expr {$edge eq "top" ? $band_y1 - $height : $band_y0}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus LOCKED
        set x [expr {[[$inst getBBox] xMax] / $dbu + $gap}]
    }
    set row_end [expr {$x - $gap + $halo}]
    if {$row_end > [lindex [dict get $plan east_column] 0]} {
        utl::error FLW 913 [format "Row %s ends at %.1f um, inside the east column. The core is too narrow for the plan." $band $row_end]
    }
}

set spine [dict get $plan spine]
if {[lindex $spine 1] - [lindex $spine 0] < 100.0} {
    utl::error FLW 914 "The spine is under 100 um tall. The core is too short for the plan."
}

# The 110 E-band stream pins need 101.6 um of the west edge at two tracks
# each, so the E-band channel must keep 27 rows.
if {[dict get $plan channel] < 27 * [dict get $plan row_height] - 1e-6} {
    utl::error FLW 915 [format "Channels of %.2f um are under 27 rows. The E-band pins would not fit." [dict get $plan channel]]
}

# Keep-outs
# Rows are cut a halo away from every macro. Row pieces shorter than 80 um go
# too, because a TopMetal1 strap of each supply crosses a row only every 75.6 um.
# That leaves the streets of N2 and S2 to routing.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 80

# Pockets kept free of cells
# A pocket that opens to the spine lies across its descriptor SRAM from the
# channel. The placer reads the channel's logic as near, through the SRAM,
# but the wires run round the SRAM through a street or the strip. In the
# long-haul derivative's first trial the E-band heads' logic filled N2's
# pocket and one bypass path crossed the row three times, 1 mm each way, for
# -2.2 ns at global routing. The variant names such pockets in
# ACM_POCKET_BLOCKAGES, and each gets a placement blockage; its rows stay.
if {[info exists ::env(ACM_POCKET_BLOCKAGES)] && $::env(ACM_POCKET_BLOCKAGES) ne ""} {
    dict for {name pocket} [band_pockets $block $plan] {
        if {[dict get $pocket band] ni $::env(ACM_POCKET_BLOCKAGES)} {
            continue
        }
        lassign [dict get $pocket box] x0 y0 x1 y1
        odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        puts [format "Pocket of %s beside %s blocked to cells, %.2f x %.2f um" [dict get $pocket band] $name \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
}

# Report
foreach band {N1 eband_channel N2 spine S2 microwave_channel S1} {
    puts [format "Band %-17s %8.2f to %8.2f um" $band {*}[dict get $plan $band]]
}
foreach {stream band orientation edge spacing} $rows {
    puts [format "Row %s: %.2f um of macros, gaps of %.2f um, ends at %.2f um, strip east of it %.2f um" $band \
        [dict get $plan row_width] [dict get $plan $spacing] [dict get $plan row_end $band] [dict get $plan strip $band]]
}
foreach {stream band orientation edge spacing} $rows {
    foreach slot {even odd queue} {
        set box [[dict get $macros $stream $slot] getBBox]
        puts [format "Macro %s %-5s %s %s at %.3f %.3f to %.3f %.3f" $stream $slot $band $orientation \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
