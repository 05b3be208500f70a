# Placing and clustering procedures of the clock tree scripts

proc centre {iterm} {
    set box [$iterm getBBox]
    set dbu $::dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A spot outside every macro, nearest the wanted one
proc free_spot {x y} {
    lassign $::core_box x0 y0 x1 y1
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set best {}
            foreach candidate [list [list $bx0 $y] [list $bx1 $y] [list $x $by0] [list $x $by1]] {
                lassign $candidate cx cy
                if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} {
                    continue
                }
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $cx $cy]
                }
            }
            lassign $best -> x y
        }
    }
    return [list $x $y]
}

# Groups of at most 'size' points and at most 'span' um across (half the
# perimeter), by halving along the longer side. A point is a list whose
# second and third elements are x and y.
proc cluster {points size {span 1e9}} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [expr {int(ceil($count / double($size)))}]
    if {$groups <= 1} {
        if {$count == 1 || $width + $height <= $span} {
            return [list $points]
        }
        set groups 2
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set first_groups [expr {$groups / 2}]
    set split [expr {int(round($count * double($first_groups) / $groups))}]
    set split [expr {min($split, $first_groups * $size)}]
    set split [expr {max($split, $count - ($groups - $first_groups) * $size, 1)}]
    return [concat [cluster [lrange $sorted 0 [expr {$split - 1}]] $size $span] \
        [cluster [lrange $sorted $split end] $size $span]]
}

proc mean_place {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc place_inst {inst x y} {
    lassign [free_spot $x $y] x y
    $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# A new clock buffer at (x, y) driving the given input terms. Returns a point
# for the next level up: the buffer's input term and its place.
proc add_driver {name master x y loads} {
    set block $::block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_inst $inst $x $y
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm X] connect $net
    lappend ::tree_buffers $inst
    return [list [$inst findITerm A] {*}[centre [$inst findITerm A]]]
}

# Egress registers
# Revision B moves the egress registers from the east edge to the north
# edge's east end, up to about 650 um, and they must keep their leaves, which
# it may not resize. Their leaves therefore start at buf_8, which drives such
# a net (about 100 fF more) within the clock pins' slew limit.
set ::egress_registers [dict create]
foreach port [get_ports m_axis_*] {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set side startpoint
    }
    foreach path $paths {
        set pin [get_property $path $side]
        if {[sta::object_type $pin] eq "Pin"} {
            dict set ::egress_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
        }
    }
}
set ::egress_leaf sg13g2_buf_8

proc leaf_master {group} {
    foreach point $group {
        if {[dict exists $::egress_registers [[[lindex $point 0] getInst] getName]]} {
            return $::egress_leaf
        }
    }
    return sg13g2_buf_1
}
