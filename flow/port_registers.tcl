# Port registers at their pins

# Every data input is captured in a register next to its pin, and every
# output leaves from one. Left to itself, global placement pulls such a
# register toward the logic it feeds (an SRAM 1.8 mm away, for a microwave
# data bit). After the first placement we therefore find each register on a
# port path, as the timer sees it, and hold it at its pin for the flow's own
# global placement, which then places the rest of the logic around it.
# release_syncs.tcl frees these registers for legalization afterwards.
#
# Registers of one edge are laid out in the order of their pins, one slot a
# register, in as many layers inward from the edge as the pins' density
# needs.
set static_ports {clk_core clk_mw rst_core_n rst_mw_n scan_en test_mode}
set edge_gap 6.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

set places [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $static_ports || [string match scan_* $name]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set side startpoint
    }
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach path $paths {
        set pin [get_property $path $side]
        if {[sta::object_type $pin] ne "Pin"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
            continue
        }
        dict lappend places [$inst getName] [list $pin_x $pin_y]
    }
}

# Each register goes to the edge nearest the mean of its pins
set by_edge [dict create]
dict for {name pins} $places {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set sum_x [expr {$sum_x + [lindex $pin 0]}]
        set sum_y [expr {$sum_y + [lindex $pin 1]}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set distances [dict create west [expr {$x - $core_x0}] east [expr {$core_x1 - $x}] \
        south [expr {$y - $core_y0}] north [expr {$core_y1 - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    dict lappend by_edge $edge [list $name $along]
}

# Slots along the edge are one cell wide on the north and south edges and
# one row high on the others; layers step inward by the other size.
set row [expr {[[lindex [$block getRows] 0] getSite] ne "NULL" ? [[[lindex [$block getRows] 0] getSite] getHeight] / $dbu : 3.78}]
set held 0
dict for {edge registers} $by_edge {
    set occupied [dict create]
    foreach item [lsort -real -index 1 $registers] {
        lassign $item name along
        set inst [$block findInst $name]
        set width [expr {[[$inst getMaster] getWidth] / $dbu}]
        set slot_size [expr {$edge in {north south} ? $width + 0.5 : $row}]
        set depth_step [expr {$edge in {north south} ? $row : $width + 0.5}]
        set slot [expr {int(round($along / $slot_size))}]
        set layer 0
        while {[dict exists $occupied $slot,$layer]} {
            incr layer
        }
        dict set occupied $slot,$layer 1
        set along [expr {$slot * $slot_size}]
        set depth [expr {$edge_gap + $layer * $depth_step}]
        switch $edge {
            west  { set x [expr {$core_x0 + $depth}]; set y $along }
            east  { set x [expr {$core_x1 - $depth - $width}]; set y $along }
            south { set x $along; set y [expr {$core_y0 + $depth}] }
            north { set x $along; set y [expr {$core_y1 - $depth - $row}] }
        }
        set x [expr {min(max($x, $core_x0), $core_x1 - $width)}]
        set y [expr {min(max($y, $core_y0), $core_y1 - $row)}]
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus FIRM
        incr held
    }
    puts [format "Port registers: %d on the %s edge" [llength $registers] $edge]
}
puts "Port registers: $held registers held at their pins"
