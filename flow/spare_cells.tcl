# Spare cells for metal-only changes, and the version pairs beside the registers

# Runs after global placement and before the scan stitch, so the spare
# flip-flops join the chains and the clock tree finds them as ordinary sinks.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tile 300.0
set tile_min_cells 150
set tie_fanout 8
set flop_master sg13g2_sdfrbp_1

# Gate group content, and the value each kind's inputs are tied to
set group_content {
    sg13g2_nand2_1 4 1
    sg13g2_nor2_1 4 0
    sg13g2_inv_1 4 0
    sg13g2_mux2_1 2 0
    sg13g2_a21oi_1 2 1
    sg13g2_o21ai_1 2 0
    sg13g2_xor2_1 1 0
    sg13g2_buf_4 1 0
}

# Units that get spare flip-flops: two groups of two on clk_core, one on clk_mw
set flop_units {
    u_cfg_regs clk_core 2
    u_quality_tracker clk_core 2
    u_mode_controller clk_core 2
    u_merger clk_core 2
    u_egress clk_core 2
    u_mw0_ingress clk_mw 1
    u_mw1_ingress clk_mw 1
}

proc inst_center {inst} {
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc unit_of {name} {
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc place_at {inst x y} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Logic cells as the placer left them
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[string match "*tap*" [$master getName]] || [string match "*fill*" [$master getName]]} {
        continue
    }
    lappend logic_cells [list $inst {*}[inst_center $inst]]
}

# Gate groups, one in every tile that holds logic
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / $dbu / $tile))}]
set rows [expr {int(ceil([$die dy] / $dbu / $tile))}]
foreach cell $logic_cells {
    lassign $cell inst x y
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    lappend tile_cells($key) $cell
}

# Counts kept for the floorplan check
# Legalization moves cells across tile edges, and in a tile near the
# threshold the check's recount can then differ from the count the groups
# were placed by: in the long-haul derivative's first placement a 38 um tile
# at the east edge held 153 logic cells here and 145 after legalization.
# Where the variant asks for it (ACM_SPARE_TILE_RECORD), the counts are
# stored in the database.
if {[info exists ::env(ACM_SPARE_TILE_RECORD)] && $::env(ACM_SPARE_TILE_RECORD)} {
    set record {}
    foreach key [lsort [array names tile_cells]] {
        lappend record $key [llength $tile_cells($key)]
    }
    odb::dbStringProperty_create $block acm_spare_tile_cells $record
}

set group_index 0
set spare_report {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set key $column,$row
        if {![info exists tile_cells($key)] || [llength $tile_cells($key)] < $tile_min_cells} {
            continue
        }

        # Anchor on the logic cell nearest the tile's centroid of logic, and
        # name the group's region after the unit with most cells in the tile
        set sum_x 0.0
        set sum_y 0.0
        set units [dict create]
        foreach cell $tile_cells($key) {
            lassign $cell inst x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            dict incr units [unit_of [$inst getName]]
        }
        set count [llength $tile_cells($key)]
        set centroid_x [expr {$sum_x / $count}]
        set centroid_y [expr {$sum_y / $count}]
        set anchor {}
        set best Inf
        foreach cell $tile_cells($key) {
            lassign $cell inst x y
            set distance [expr {abs($x - $centroid_x) + abs($y - $centroid_y)}]
            if {$distance < $best} {
                set best $distance
                set anchor [list $x $y]
            }
        }
        set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]

        # Cells of the group, in two rows about the anchor
        set prefix [format "spare_g%02d" $group_index]
        set gates {}
        foreach {master_name number value} $group_content {
            set master [$db findMaster $master_name]
            for {set index 0} {$index < $number} {incr index} {
                set short [string map {sg13g2_ ""} $master_name]
                lappend gates [list [odb::dbInst_create $block $master "${prefix}_${short}_$index"] $value]
            }
        }

        # Inputs tied, at most eight pins on each tie
        set tied_pins(0) {}
        set tied_pins(1) {}
        foreach gate $gates {
            lassign $gate inst value
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend tied_pins($value) $iterm
                }
            }
        }
        set ties {}
        foreach value {0 1} {
            set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie_pin [expr {$value ? "L_HI" : "L_LO"}]
            set side [expr {$value ? "hi" : "lo"}]
            for {set first 0} {$first < [llength $tied_pins($value)]} {incr first $tie_fanout} {
                set index [expr {$first / $tie_fanout}]
                set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tie${side}_$index"]
                set net [new_net "${prefix}_${side}_$index"]
                [$tie findITerm $tie_pin] connect $net
                foreach iterm [lrange $tied_pins($value) $first [expr {$first + $tie_fanout - 1}]] {
                    $iterm connect $net
                }
                lappend ties $tie
            }
        }

        set group_members [concat [lmap gate $gates {lindex $gate 0}] $ties]
        set half [expr {[llength $group_members] / 2}]

        # A group that would run past its tile's east or north edge starts
        # that much further in, so legalization leaves it in its tile.
        set width 0.0
        set offset 0.0
        set index 0
        foreach inst $group_members {
            if {$index == $half} {
                set offset 0.0
            }
            set offset [expr {$offset + [[$inst getMaster] getWidth] / $dbu}]
            set width [expr {max($width, $offset)}]
            incr index
        }
        lassign $anchor start_x start_y
        set tile_x1 [expr {($column + 1) * $tile}]
        set tile_y1 [expr {($row + 1) * $tile}]
        if {$start_x + $width > $tile_x1} {
            set start_x [expr {$tile_x1 - $width - 5.0}]
        }
        if {$start_y + 2 * 3.78 > $tile_y1} {
            set start_y [expr {$tile_y1 - 3 * 3.78}]
        }

        set offset 0.0
        set index 0
        foreach inst $group_members {
            if {$index == $half} {
                set offset 0.0
            }
            set y [expr {$start_y + ($index < $half ? 0.0 : 3.78)}]
            place_at $inst [expr {$start_x + $offset}] $y
            set offset [expr {$offset + [[$inst getMaster] getWidth] / $dbu}]
            lappend spare_gates $inst
            incr index
        }
        lappend spare_report [list $prefix $region [llength $group_members]]
        incr group_index
    }
}

# Spare flip-flops, in each unit's region on the nearest ungated leaf of its
# clock, with the reset and scan enable that its neighbours use
set ::clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
proc ungated {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::clock_gate_masters} {
            return 0
        }
    }
    return 1
}

foreach clock {clk_core clk_mw} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        lappend domain_flops($clock) $inst
    }
}

# A reset net belongs to a domain's pin if its driving cone, through buffers
# and gates, reaches that pin's reset synchronizer. On clk_mw that is the core
# reset's copy, since the microwave reset acts only as a synchronous clear and
# drives no reset pin. The cone is searched ten cells deep, because
# placement's repair buffers the core reset in up to six levels behind its
# gates, and a small change of the netlist can add a level (the long-haul
# derivative's core reset reaches u_egress through two gates and six buffers).
set reset_source {clk_core u_core_reset.released clk_mw u_mw_core_reset.released}
set reset_depth 10
proc reaches {net source depth} {
    if {$net eq "NULL" || $depth < 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match "${source}*" [$driver getName]]} {
            return 1
        }
        if {[[$driver getMaster] isSequential]} {
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [reaches [$input getNet] $source [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

foreach {unit clock group_count} $flop_units {
    set unit_flops {}
    set resets [dict create]
    foreach inst $domain_flops($clock) {
        if {[unit_of [$inst getName]] ne $unit} {
            continue
        }
        set clock_term [$inst findITerm CLK]
        set reset_term [$inst findITerm RESET_B]
        if {$clock_term eq "NULL" || $reset_term eq "NULL" || [$reset_term getNet] eq "NULL"} {
            continue
        }
        dict incr resets [[$reset_term getNet] getName]
        if {[ungated [$clock_term getNet]]} {
            lappend unit_flops [list $inst {*}[inst_center $inst]]
        }
    }
    if {![llength $unit_flops]} {
        utl::error FLW 961 "Unit $unit has no flip-flop on an ungated $clock net."
    }
    set reset_net NULL
    foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $resets] {
        if {[reaches [$block findNet $name] [dict get $reset_source $clock] $reset_depth]} {
            set reset_net [$block findNet $name]
            break
        }
    }
    if {$reset_net eq "NULL"} {
        utl::error FLW 966 "No reset net of $unit reaches [dict get $reset_source $clock]."
    }
    puts "Spares: $unit takes reset [$reset_net getName] on $clock"

    # Halves of the unit along its longer side, one group at each centroid
    set xs [lmap flop $unit_flops {lindex $flop 1}]
    set ys [lmap flop $unit_flops {lindex $flop 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $unit_flops]
    set parts {}
    for {set part 0} {$part < $group_count} {incr part} {
        lappend parts [lrange $sorted [expr {$part * [llength $sorted] / $group_count}] [expr {($part + 1) * [llength $sorted] / $group_count - 1}]]
    }

    set part_index 0
    foreach part $parts {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $part {
            set sum_x [expr {$sum_x + [lindex $flop 1]}]
            set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        set centroid_x [expr {$sum_x / [llength $part]}]
        set centroid_y [expr {$sum_y / [llength $part]}]
        set neighbour {}
        set best Inf
        foreach flop $part {
            set distance [expr {abs([lindex $flop 1] - $centroid_x) + abs([lindex $flop 2] - $centroid_y)}]
            if {$distance < $best} {
                set best $distance
                set neighbour $flop
            }
        }
        lassign $neighbour neighbour_inst x y
        set clock_net [[$neighbour_inst findITerm CLK] getNet]
        set scan_enable [[$neighbour_inst findITerm SCE] getNet]
        if {$scan_enable eq "NULL"} {
            utl::error FLW 962 "Flip-flop [$neighbour_inst getName] has no scan enable, so the spare beside it would have none."
        }

        set prefix [format "spare_%s_%d" [string range $unit 2 end] $part_index]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tielo"]
        set low [new_net "${prefix}_low"]
        [$tie findITerm L_LO] connect $low
        place_at $tie $x [expr {$y + 3.78}]
        lappend spare_gates $tie
        set offset 0.0
        for {set index 0} {$index < 2} {incr index} {
            set flop [odb::dbInst_create $block [$db findMaster $flop_master] "${prefix}_ff$index"]
            [$flop findITerm CLK] connect $clock_net
            [$flop findITerm RESET_B] connect $reset_net
            [$flop findITerm SCE] connect $scan_enable
            [$flop findITerm D] connect $low
            [$flop findITerm Q] connect [new_net "${prefix}_ff${index}_q"]
            place_at $flop [expr {$x + $offset}] [expr {$y - 3.78}]
            set offset [expr {$offset + [[$flop getMaster] getWidth] / $dbu}]
            lappend spare_flops [list $flop $unit $clock]
        }
        incr part_index
    }
}

# Supplies first, since global_connect skips dont_touch cells. The version
# pairs have been dont_touch since the floorplan, so they are let go for it.
set version_cells [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {gen_version.*u_bit\.u_(high|low)$}]
foreach name $version_cells {
    [$block findInst $name] setDoNotTouch 0
}
global_connect
foreach name $version_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach inst $spare_gates {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}
foreach entry $spare_flops {
    set flop [lindex $entry 0]
    foreach supply {VDD VSS} {
        if {[$flop findITerm $supply] ne "NULL" && [[$flop findITerm $supply] getNet] eq "NULL"} {
            utl::error FLW 963 "Spare flip-flop [$flop getName] has no $supply connection."
        }
    }
}

# Version pairs side by side, in a row beside the read data registers
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {[string match "u_cfg_regs.reg_rdata*" [$inst getName]]} {
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
if {!$count} {
    utl::error FLW 964 "No read data register of u_cfg_regs found by name, so the version pairs have no place."
}
set version_x [expr {$sum_x / $count - 20.0}]
set version_y [expr {$sum_y / $count + 3.78}]

# Detailed placement pulled pairs apart by up to 32 um when they were left
# movable, so each cell goes on a legal site of its row and is held there.
proc legal_spot {inst x y} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax] || $x * $dbu < [$box xMin] || $x * $dbu >= [$box xMax]} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set column [expr {round(($x * $dbu - [$box xMin]) / $site_width)}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $column * $site_width}] [$box yMin]
        $inst setPlacementStatus FIRM
        return [expr {([$box xMin] + $column * $site_width) / $dbu}]
    }
    utl::error FLW 967 "No row under ($x, $y) for [$inst getName]."
}

for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_cfg_regs.gen_version\\\[$bit\\\].u_bit.u_high"]
    set low [$block findInst "u_cfg_regs.gen_version\\\[$bit\\\].u_bit.u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        utl::error FLW 965 "Version pair $bit is not complete."
    }
    set y [expr {$version_y + ($bit / 4) * 3.78}]
    set x [legal_spot $high [expr {$version_x + ($bit % 4) * 6.0}] $y]
    legal_spot $low [expr {$x + [[$high getMaster] getWidth] / $dbu}] $y
}

# Summary
set gate_count 0
set gate_area 0.0
set by_type [dict create]
foreach inst $spare_gates {
    incr gate_count
    set master [$inst getMaster]
    dict incr by_type [$master getName]
    set gate_area [expr {$gate_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set flop_area 0.0
foreach entry $spare_flops {
    set master [[lindex $entry 0] getMaster]
    dict incr by_type [$master getName]
    set flop_area [expr {$flop_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set report [open $::env(REPORTS_DIR)/3_spare_cells.rpt w]
puts $report "# group region cells"
foreach entry $spare_report {
    puts $report [join $entry " "]
}
puts $report "# flip-flop unit clock"
foreach entry $spare_flops {
    puts $report "[[lindex $entry 0] getName] [lindex $entry 1] [lindex $entry 2]"
}
puts $report "# master count"
dict for {master number} $by_type {
    puts $report "$master $number"
}
close $report
puts [format "Spares: %d gate groups, %d gates and ties (%.0f um2), %d flip-flops (%.0f um2)" \
    $group_index $gate_count $gate_area [llength $spare_flops] $flop_area]

# The flow sources every hook in one procedure, so the arrays go before the stitch
unset tied_pins tile_cells domain_flops
