# Frozen outline and the starting utilization of the netlist in it

source [file join [file dirname [info script]] version_cells.tcl]

# The flow runs both right after this hook. We run them first so that the
# area counted is that of the netlist the floorplan is made for, without the
# buffers ABC leaves behind.
eliminate_dead_logic
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Measured area
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set target [expr {$::env(ACM_UTILIZATION) / 100.0}]

# Die and core
# The outline is frozen at RTL freeze (cliffrose-acm plan, RTL freeze),
# so a synthesis setting cannot move the die. The die is ACM_DIE_STEPS steps
# of 10.08 um wide and ACM_DIE_HEIGHT_STEPS steps of 6.72 um tall, on the
# routing track grid (0.48 um across, 0.42 um up). Without a height the die
# is square in steps, so exactly 3:2: 243 for revision A, 227 for the compact
# derivative. The long-haul derivative keeps revision A's 243 across and
# takes 340 up for its taller macro rows. The core sits inside a margin of
# three rows, on the site grid (0.48 x 3.78 um) counted from the die's
# origin. At freeze the netlist gave 51.82% starting utilization in revision
# A's core against the 52% target.
set site_width 0.48
set row_height 3.78
set margin [expr {3 * $row_height}]

# Sides in hundredths of a micron first, so that revision A's die is the
# same double as the literal it had (its core height is exactly 425 rows).
set height_steps $::env(ACM_DIE_STEPS)
if {[info exists ::env(ACM_DIE_HEIGHT_STEPS)] && $::env(ACM_DIE_HEIGHT_STEPS) ne ""} {
    set height_steps $::env(ACM_DIE_HEIGHT_STEPS)
}
set die_width [expr {round($::env(ACM_DIE_STEPS) * 1008) / 100.0}]
set die_height [expr {round($height_steps * 672) / 100.0}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin - $row_height) / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $target) > 0.02} {
    utl::warn FLW 901 [format "Starting utilization %.2f%% is more than 2 points from the %s%% target." \
        [expr {100 * $utilization}] $::env(ACM_UTILIZATION)]
}

set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
    [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "Outline: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline: die %.2f x %.2f um (ratio %.4f), core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_x $core_y]
puts [format "Outline: starting utilization %.2f%% (target %s%%)" [expr {100 * $utilization}] $::env(ACM_UTILIZATION)]

# The floorplan check reads the starting cell area from the database.
odb::dbDoubleProperty_create $block acm_start_cell_area_um2 $cell_area
