# Crossing ends beside their own logic

# Global placement pulls a synchronizer toward the side it comes from, and the
# source register of a crossing toward the synchronizer, because the crossing's
# wire weighs the same as any other. The crossing has a bound of a whole
# period, while both ends belong to paths that are timed like any other. We
# therefore place the design once, fix both stages of every synchronizer at the
# centre of the registers that read it, and fix every register that drives a
# first stage at the centre of the registers that feed it. The flow's own
# global placement then places the rest around them, and the flops are released
# for legalization after it (release_syncs.tcl).
#
# The flow skips its placement without pins, because ours are placed with the
# floorplan, so the design is still unplaced here and is placed first.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set cone_limit 400

proc sequential_inst {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*_sync)\.(meta|sync_out)\M} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    utl::error FLW 930 "No synchronizer flops found by name."
}

set moved_cells 0
dict for {group flops} $groups {
    set cone [dict create]
    set readers [dict create]
    set nets {}
    foreach flop $flops {
        if {[string match *.sync_out* [$flop getName]]} {
            foreach iterm [$flop getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $nets] && [dict size $cone] < $cone_limit} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[lsearch -exact $flops $inst] >= 0} {
                continue
            }
            if {[sequential_inst $inst]} {
                dict set readers [$inst getName] $inst
            } elseif {![dict exists $cone [$inst getName]]} {
                dict set cone [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {[dict size $readers] == 0} {
        utl::warn FLW 931 "$group: no register reads the synchronizer; left in place."
        continue
    }

    set sum_x 0.0
    set sum_y 0.0
    dict for {name reader} $readers {
        lassign [$reader getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set target_x [expr {round($sum_x / [dict size $readers])}]
    set target_y [expr {round($sum_y / [dict size $readers])}]

    set start_x 0.0
    set start_y 0.0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set start_x [expr {$start_x + $x / [llength $flops]}]
        set start_y [expr {$start_y + $y / [llength $flops]}]
    }
    set distance [expr {(abs($start_x - $target_x) + abs($start_y - $target_y)) / [$block getDbUnitsPerMicron]}]

    set side [expr {int(ceil(sqrt([llength $flops])))}]
    set pitch_x [expr {8 * [$block getDbUnitsPerMicron]}]
    set pitch_y [expr {4 * [$block getDbUnitsPerMicron]}]
    set index 0
    foreach flop $flops {
        set x [expr {$target_x + ($index % $side - $side / 2) * $pitch_x}]
        set y [expr {$target_y + ($index / $side - $side / 2) * $pitch_y}]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr index
        incr moved_cells
    }
    puts [format "Synchronizers: %s, %d flops moved %.0f um to the centre of %d readers" \
        $group [llength $flops] $distance [dict size $readers]]
}
puts "Synchronizers: [dict size $groups] groups, $moved_cells flops held at their readers"

# Sources of the crossings
# Each register that drives a first stage, directly or through gates, is held
# at the centre of the registers of its own domain that feed it.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc fanin_registers {insts limit} {
    set registers [dict create]
    set seen [dict create]
    set todo $insts
    while {[llength $todo] && [dict size $seen] < $limit} {
        set todo [lassign $todo inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[sequential_inst $inst] && [[$iterm getMTerm] getName] ne "D"} {
                continue
            }
            set driver [driver_inst [$iterm getNet]]
            if {$driver eq "NULL" || [dict exists $seen [$driver getName]]} {
                continue
            }
            dict set seen [$driver getName] 1
            if {[sequential_inst $driver]} {
                dict set registers [$driver getName] $driver
            } else {
                lappend todo $driver
            }
        }
    }
    return $registers
}

set sync_flops [dict create]
dict for {group flops} $groups {
    foreach flop $flops {
        dict set sync_flops [$flop getName] 1
    }
}

set held_sources 0
dict for {group flops} $groups {
    set first_stage {}
    foreach flop $flops {
        if {[string match *.meta* [$flop getName]]} {
            lappend first_stage $flop
        }
    }
    set sources {}
    dict for {name inst} [fanin_registers $first_stage $cone_limit] {
        if {![dict exists $sync_flops $name] && [$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
            lappend sources $inst
        }
    }
    if {[llength $sources] == 0} {
        continue
    }
    set feeders [fanin_registers $sources $cone_limit]
    foreach inst $sources {
        dict unset feeders [$inst getName]
    }
    if {[dict size $feeders] == 0} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    dict for {name feeder} $feeders {
        lassign [$feeder getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set target_x [expr {round($sum_x / [dict size $feeders])}]
    set target_y [expr {round($sum_y / [dict size $feeders])}]
    set start_x 0.0
    set start_y 0.0
    foreach inst $sources {
        lassign [$inst getLocation] x y
        set start_x [expr {$start_x + $x / [llength $sources]}]
        set start_y [expr {$start_y + $y / [llength $sources]}]
    }
    set distance [expr {(abs($start_x - $target_x) + abs($start_y - $target_y)) / [$block getDbUnitsPerMicron]}]

    set side [expr {int(ceil(sqrt([llength $sources])))}]
    set pitch_x [expr {8 * [$block getDbUnitsPerMicron]}]
    set pitch_y [expr {4 * [$block getDbUnitsPerMicron]}]
    set index 0
    foreach inst $sources {
        set x [expr {$target_x + ($index % $side - $side / 2) * $pitch_x}]
        set y [expr {$target_y + ($index / $side - $side / 2) * $pitch_y}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
        incr held_sources
    }
    puts [format "Crossing sources: %s, %d registers moved %.0f um to the centre of %d feeding registers" \
        $group [llength $sources] $distance [dict size $feeders]]
}
puts "Crossing sources: $held_sources registers held beside their own logic"

source [file join [file dirname [info script]] port_registers.tcl]
