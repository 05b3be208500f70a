# Breaks a pocket in a copy of the long-haul derivative's placed or clocked
# database, one fault chosen by ACM_POCKET_FAULT: side (eb0's descriptor SRAM
# moved to the foot of N1, so its pocket opens to the core's edge), blockage
# (N2's pocket blockage removed and a register moved into the pocket) or sink
# (a register in N1's pocket moved onto a clock leaf of the spine's band).
# scripts/check_floorplan.tcl must reject each.

source [file join [file dirname [info script]] .. .. flow bands.tcl]

read_db $::env(ACM_CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [floorplan_bands $block]
set pockets [band_pockets $block $plan]

proc pocket_box {band} {
    dict for {name pocket} $::pockets {
        if {[dict get $pocket band] eq $band} {
            return [lmap value [dict get $pocket box] {expr {round($value * $::dbu)}}]
        }
    }
    utl::error FLW 1240 "No pocket in band $band."
}

proc register_in {box} {
    lassign $box x0 y0 x1 y1
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $inst
        }
    }
    utl::error FLW 1241 "No register in the pocket at $box."
}

switch -- $::env(ACM_POCKET_FAULT) {
    side {
        set inst [$block findInst u_eb0_head.u_queue.u_macro]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {round([lindex [dict get $plan N1] 0] * $dbu)}]
        $inst setPlacementStatus LOCKED
    }
    blockage {
        lassign [pocket_box N2] x0 y0 x1 y1
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                odb::dbBlockage_destroy $blockage
            }
        }
        set inst [$block findInst u_eb1_head.front_valid\$_DFF_PN0_]
        if {$inst eq "NULL"} {
            utl::error FLW 1242 "No register u_eb1_head.front_valid to move."
        }
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
    sink {
        set register [register_in [pocket_box N1]]
        set leaf ""
        foreach inst [$block getInsts] {
            if {[string match clock_leaf_* [$inst getName]]} {
                lassign [$inst getLocation] x y
                if {$y > [lindex [dict get $plan spine] 0] * $dbu && $y < [lindex [dict get $plan spine] 1] * $dbu} {
                    set leaf $inst
                    break
                }
            }
        }
        if {$leaf eq ""} {
            utl::error FLW 1243 "No clock leaf in the spine."
        }
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$leaf findITerm X] getNet]
        puts "Case: [$register getName] moved onto [$leaf getName]"
    }
    default {
        utl::error FLW 1244 "ACM_POCKET_FAULT is $::env(ACM_POCKET_FAULT), expected side, blockage or sink."
    }
}
write_db $::env(ACM_CASE_OUT)
