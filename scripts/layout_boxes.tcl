# Die, macro and cell boxes of a database, in um, for the layout picture
read_db $::env(ACM_PICTURE_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(ACM_PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set kind cell
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match spare_g* [$inst getName]]} {
        set kind spare_gate
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare_flop
    }
    set box [$inst getBBox]
    puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

# Routed nets as the box of their cells, for a wire density map
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    puts $out [format "wire %.2f %.2f %.2f %.2f" [expr {[lindex $xs 0] / $unit}] [expr {[lindex $ys 0] / $unit}] [expr {[lindex $xs end] / $unit}] [expr {[lindex $ys end] / $unit}]]
}
close $out
