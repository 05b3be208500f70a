# Crossings, routing fill and cell density by band of a placed or globally routed database

source [file join [file dirname [info script]] .. flow bands.tcl]

foreach name {ACM_BAND_ODB ACM_MACRO_HALO ACM_STREET ACM_STREET_N2 ACM_STREET_S2 ACM_CHANNEL ACM_EAST_COLUMN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 960 "$name is not set. Run this report through the flow's make targets."
    }
}
read_db $::env(ACM_BAND_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set plan [floorplan_bands $block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set halo [dict get $plan halo]

# Macro rows as placed: the streets between neighbours and the strip east
# of the last one. Routing may use the halos, so the regions run from macro
# edge to macro edge, while cell density counts the rows left beside them.
set rows {eb0 N1 eb1 N2 mw0 S2 mw1 S1}
foreach {stream band} $rows {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^u_${stream}_(buffer|head)\\W" [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
        }
    }
    set boxes [lsort -real -index 0 $boxes]
    if {[llength $boxes] != 3} {
        utl::error FLW 961 "Row $band has [llength $boxes] macros of stream $stream, expected 3."
    }
    set regions {}
    for {set index 1} {$index < 3} {incr index} {
        set street_x0 [lindex $boxes [expr {$index - 1}] 1]
        set street_x1 [lindex $boxes $index 0]
        if {$street_x1 > $street_x0} {
            lappend regions street$index [list $street_x0 $street_x1]
        }
    }
    lappend regions strip [list [lindex $boxes 2 1] $core_x1]
    dict set row_regions $band $regions
}

# Pins of a net in microns
proc net_points {net} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $points
}

# Crossings
# A net crosses a row when it has pins both north and south of the row's
# band. It needs a street unless every pin lies east of the row's end. A pin
# in a pocket beside a descriptor SRAM stands on the pocket's open side, so
# the nets that cross only on that count are given apart.
set pockets [band_pockets $block $plan]
puts "Nets that cross each macro row (placed pins)"
puts [format "%-4s %8s %10s %10s %10s" row total streets east "by pocket"]
foreach {stream band} $rows {
    lassign [dict get $plan $band] band_y0 band_y1
    set row_end [lindex [dict get $row_regions $band] end 0]
    set row_pockets {}
    dict for {name pocket} $pockets {
        if {[dict get $pocket band] eq $band} {
            lassign [dict get $pocket box] x0 y0 x1 y1
            lappend row_pockets [list $x0 $y0 $x1 $y1 [expr {$y0 - $band_y0 < 0.01 ? "south" : "north"}]]
        }
    }
    set total 0
    set east 0
    set by_pocket 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set north 0
        set south 0
        set pocket_north 0
        set pocket_south 0
        set west_most 1e9
        foreach point [net_points $net] {
            lassign $point x y
            if {$y > $band_y1} {set north 1}
            if {$y < $band_y0} {set south 1}
            foreach pocket $row_pockets {
                lassign $pocket x0 y0 x1 y1 side
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set pocket_$side 1
                }
            }
            set west_most [expr {min($west_most, $x)}]
        }
        if {$north && $south} {
            incr total
            if {$west_most > $row_end} {
                incr east
            }
        } elseif {($north || $pocket_north) && ($south || $pocket_south)} {
            incr by_pocket
        }
    }
    puts [format "%-4s %8d %10d %10d %10d" $band $total [expr {$total - $east}] $east $by_pocket]
}

# Cell density
# Standard-cell area over row area in each region, fill and taps left out
proc region_density {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min([$box xMax] / $dbu, $x1) - max([$box xMin] / $dbu, $x0)}]
        set dy [expr {min([$box yMax] / $dbu, $y1) - max([$box yMin] / $dbu, $y0)}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area + $dx * $dy}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match "*fill*" [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        }
    }
    return [list $cell_area $row_area]
}

set density_regions [list \
    spine [list $core_x0 {*}[dict get $plan spine] $core_x1] \
    eband_channel [list $core_x0 {*}[dict get $plan eband_channel] $core_x1] \
    microwave_channel [list $core_x0 {*}[dict get $plan microwave_channel] $core_x1]]
foreach {stream band} $rows {
    lassign [dict get $plan $band] band_y0 band_y1
    lappend density_regions "strip east of $band" [list [lindex [dict get $row_regions $band] end 0] $band_y0 $core_x1 $band_y1]
}
dict for {name pocket} $pockets {
    lappend density_regions "pocket of [dict get $pocket band]" [dict get $pocket box]
}
puts "Cell density by region"
puts [format "%-22s %12s %12s %8s" region "cells um2" "rows um2" density]
foreach {name region} $density_regions {
    lassign [region_density {*}$region] cells rows_area
    puts [format "%-22s %12.0f %12.0f %7.1f%%" $name $cells $rows_area [expr {$rows_area > 0 ? 100.0 * $cells / $rows_area : 0.0}]]
}

# Routing fill
# Needs the global router's grid. The grid keeps each gcell's raw track count
# as its capacity, and counts the tracks that the layer adjustments of
# flow/fastroute.tcl reserve (rounded up) and those under blockages as usage.
# Demand is therefore usage less the reserve, over the capacity less the
# reserve, and a gcell overflows where usage exceeds capacity.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    puts "Routing fill: the database holds no global routing grid"
    puts "Band report done on $::env(ACM_BAND_ODB)"
    exit
}
set adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# Sum of usage and derated capacity on the given layers over gcells whose
# centre lies in the box, and the fullest gcell
proc fill {layers x0 y0 x1 y1} {
    upvar grid grid grid_x grid_x grid_y grid_y adjustments adjustments dbu dbu tech tech
    set usage 0.0
    set capacity 0.0
    set worst 0.0
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        set x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2.0 / $dbu}]
        if {$x < $x0 || $x >= $x1} {
            continue
        }
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2.0 / $dbu}]
            if {$y < $y0 || $y >= $y1} {
                continue
            }
            set cell_usage 0.0
            set cell_capacity 0.0
            foreach name $layers {
                set layer [$tech findLayer $name]
                set raw [$grid getCapacity $layer $i $j]
                set reserve [expr {ceil($raw * [dict get $adjustments $name] - 1e-6)}]
                set cell_usage [expr {$cell_usage + max(0.0, [$grid getUsage $layer $i $j] - $reserve)}]
                set cell_capacity [expr {$cell_capacity + $raw - $reserve}]
            }
            set usage [expr {$usage + $cell_usage}]
            set capacity [expr {$capacity + $cell_capacity}]
            if {$cell_capacity > 0} {
                set worst [expr {max($worst, $cell_usage / $cell_capacity)}]
            }
        }
    }
    return [list $usage $capacity $worst]
}

# Vertical fill across each macro row, in its streets and its strip, at the
# row's middle; then the channels and the spine on both directions
puts "Routing fill by band (usage over derated capacity)"
puts [format "%-4s %-8s %18s %10s %8s %10s" band region "x range um" usage fill "worst"]
foreach band {N2 S2 N1 S1} {
    lassign [dict get $plan $band] band_y0 band_y1
    set middle [expr {($band_y0 + $band_y1) / 2}]
    foreach {name range} [dict get $row_regions $band] {
        lassign $range x0 x1
        lassign [fill {Metal2 Metal4} $x0 [expr {$middle - 3.6}] $x1 [expr {$middle + 3.6}]] usage capacity worst
        puts [format "%-4s %-8s %8.1f to %7.1f %10.0f %7.1f%% %9.1f%%" $band $name $x0 $x1 $usage \
            [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] [expr {100.0 * $worst}]]
    }
}
foreach band {eband_channel spine microwave_channel} {
    lassign [dict get $plan $band] band_y0 band_y1
    foreach {direction layers} {horizontal {Metal3 Metal5} vertical {Metal2 Metal4}} {
        lassign [fill $layers $core_x0 $band_y0 $core_x1 $band_y1] usage capacity worst
        puts [format "%-17s %-10s %10.0f %7.1f%% %9.1f%%" $band $direction $usage \
            [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] [expr {100.0 * $worst}]]
    }
}

# Overflowed gcells
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set count 0
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
                incr count
            }
        }
    }
    puts [format "Overflowed gcells on %s: %d" $name $count]
}
puts "Band report done on $::env(ACM_BAND_ODB)"
