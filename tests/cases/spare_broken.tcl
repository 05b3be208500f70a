# Breaks the spare cells in a copy of a placed database, one fault chosen by
# ACM_SPARE_FAULT: tie (a spare gate input cut from its tie), clock (a spare
# flip-flop moved onto a clock gate's output), reset (a microwave spare moved
# to the core-side reset of its ingress, from the synchronizer on clk_core),
# version (the loaded cell of version bit 0 removed) or group (gate group
# spare_g00 moved whole into the neighbouring tile). scripts/check_floorplan.tcl must reject each.

read_db $::env(ACM_CASE_IN)
set block [ord::get_db_block]

# odb refuses edits of dont_touch cells and nets, which the spares and their
# tie nets are, so each one broken here is released first.
proc existing {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1231 "No instance $name to break."
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}

switch -- $::env(ACM_SPARE_FAULT) {
    tie {
        set gate [existing spare_g00_nand2_1_0]
        [$gate findITerm A] disconnect
        puts "Case: [$gate getName]/A cut from its tie"
    }
    clock {
        set flop [existing spare_cfg_regs_0_ff0]
        set gate ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_cfg_regs.* [$inst getName]]
                && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} {
            utl::error FLW 1232 "No clock gate of u_cfg_regs with an output net."
        }
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect [[$gate findITerm GCLK] getNet]
        puts "Case: [$flop getName] now clocked by [$gate getName]"
    }
    reset {
        set flop [existing spare_mw0_ingress_0_ff0]
        set crossing_end ""
        foreach inst [$block getInsts] {
            if {[string match "u_mw0_ingress.u_queue_write_sync.meta*" [$inst getName]]} {
                set crossing_end $inst
                break
            }
        }
        if {$crossing_end eq ""} {
            utl::error FLW 1234 "No first stage of u_mw0_ingress.u_queue_write_sync found."
        }
        [$flop findITerm RESET_B] disconnect
        [$flop findITerm RESET_B] connect [[$crossing_end findITerm RESET_B] getNet]
        puts "Case: [$flop getName] now reset with [$crossing_end getName]"
    }
    version {
        set cell [existing "u_cfg_regs.gen_version\\\[0\\\].u_bit.u_high"]
        puts "Case: [$cell getName] removed"
        odb::dbInst_destroy $cell
    }
    group {
        # spare_g00 takes the first full tile in row order, so the tile west
        # of it, or south of it in column 0, holds too few cells for a group.
        set members {}
        foreach inst [$block getInsts] {
            if {[string match spare_g00_* [$inst getName]]} {
                lappend members [existing [$inst getName]]
            }
        }
        if {![llength $members]} {
            utl::error FLW 1235 "No gate group spare_g00 to move."
        }
        set dbu [$block getDbUnitsPerMicron]
        set step [expr {300 * $dbu}]
        set die [$block getDieArea]
        set box [[lindex $members 0] getBBox]
        set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $step}]
        set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $step}]
        if {$column > 0} {
            set shift [list -$step 0]
        } elseif {$row > 0} {
            set shift [list 0 -$step]
        } else {
            set shift [list $step 0]
        }
        foreach inst $members {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + [lindex $shift 0]}] [expr {$y + [lindex $shift 1]}]
        }
        puts "Case: [llength $members] cells of spare_g00 moved from tile $column,$row by [expr {[lindex $shift 0] / $dbu}], [expr {[lindex $shift 1] / $dbu}] um"
    }
    default {
        utl::error FLW 1233 "ACM_SPARE_FAULT is '$::env(ACM_SPARE_FAULT)', expected tie, clock, reset, version or group."
    }
}

write_db $::env(ACM_CASE_OUT)
