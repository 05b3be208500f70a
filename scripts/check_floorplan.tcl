# Floorplan targets of cliffrose_acm, held against a placed database and the flow's settings

source [file join [file dirname [info script]] .. flow bands.tcl]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

foreach name {ACM_CHECK_ODB ACM_DIE_STEPS ACM_MACRO_HALO ACM_STREET ACM_STREET_N2 ACM_STREET_S2 ACM_CHANNEL ACM_EAST_COLUMN ACM_NORTH_PINS ACM_SOUTH_PINS ACM_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 940 "$name is not set. Run this check through the flow's make targets."
    }
}
read_db $::env(ACM_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set plan [floorplan_bands $block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set halo [dict get $plan halo]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

proc microns {box} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Outline
# The die is ACM_DIE_STEPS steps of 10.08 um across and ACM_DIE_HEIGHT_STEPS
# (by default as many) of 6.72 um up. It is 3:2 within 0.1%, unless the
# variant gives its own ratio limits (ACM_DIE_ASPECT) and area limit
# (ACM_DIE_AREA_MAX). The starting utilization is the netlist's cell area, as
# the floorplan step measured it, plus the macros, over the core, and must
# lie within half a point of the target.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set width_steps $::env(ACM_DIE_STEPS)
set height_steps [setting ACM_DIE_HEIGHT_STEPS $width_steps]
if {abs($die_width - $width_steps * 10.08) > 0.001 || abs($die_height - $height_steps * 6.72) > 0.001} {
    fail [format "die is %.2f x %.2f um, expected %s x %s steps of 10.08 x 6.72 um" $die_width $die_height $width_steps $height_steps]
}
set ratio [expr {$die_width / $die_height}]
set aspect [setting ACM_DIE_ASPECT ""]
if {$aspect ne ""} {
    lassign $aspect ratio_min ratio_max
    if {$ratio < $ratio_min || $ratio > $ratio_max} {
        fail [format "die is %.2f x %.2f um, ratio %.4f, outside %s to %s" $die_width $die_height $ratio $ratio_min $ratio_max]
    }
} elseif {abs($ratio / 1.5 - 1.0) > 0.001} {
    fail [format "die is %.2f x %.2f um, ratio %.4f, not 3:2" $die_width $die_height $ratio]
}
set area_max [setting ACM_DIE_AREA_MAX ""]
if {$area_max ne "" && $die_width * $die_height > $area_max} {
    fail [format "die of %.0f um2 is over the limit of %s um2" [expr {$die_width * $die_height}] $area_max]
}
set property [odb::dbDoubleProperty_find $block acm_start_cell_area_um2]
if {$property eq "NULL"} {
    fail "the database has no starting cell area (acm_start_cell_area_um2), so it was not made by the flow's floorplan step"
    set start_cells 0.0
} else {
    set start_cells [$property getValue]
}
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($start_cells + $macro_area) / $core_area}]
if {abs($utilization - $::env(ACM_UTILIZATION)) > 0.5} {
    fail [format "starting utilization %.2f%%, target %s%%" $utilization $::env(ACM_UTILIZATION)]
}
puts [format "Die %.2f x %.2f um (%.0f um2, ratio %.4f), core %.2f x %.2f um" $die_width $die_height \
    [expr {$die_width * $die_height}] $ratio [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "Starting utilization %.2f%%, now %.2f%% with the placed cells and no fill" $utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Macros
# Each stream's row lies in its band, in its orientation, in the order buffer A,
# buffer B, descriptor SRAM from the west edge, every macro against the side
# of its band that faces the core's edge (N1, S1) or its channel (N2, S2).
# N2 and S2 leave the streets of their settings (place_macro may add up to a
# track), N1 and S1 no more than two halos. The east column keeps
# ACM_EAST_COLUMN free of macros and halos.
set expected {
    eb0 N1 R0 halo      north
    eb1 N2 MX street_N2 north
    mw0 S2 R0 street_S2 south
    mw1 S1 MX halo      south
}
set column [expr {double($::env(ACM_EAST_COLUMN))}]
if {[llength $macros] != 12} {
    fail "[llength $macros] macros, expected 12"
}
foreach {stream band orientation spacing side} $expected {
    lassign [dict get $plan $band] band_y0 band_y1
    set previous_x1 ""
    foreach slot {even odd queue} {
        set found {}
        foreach inst $macros {
            if {[regexp "^u_${stream}_(buffer|head)\\W+u_${slot}\\W+u_macro\$" [$inst getName]]} {
                set found $inst
            }
        }
        if {$found eq ""} {
            fail "no $slot SRAM of stream $stream"
            continue
        }
        set name [$found getName]
        lassign [microns [$found getBBox]] x0 y0 x1 y1
        if {[$found getOrient] ne $orientation} {
            fail "$name is [$found getOrient], expected $orientation in $band"
        }
        if {$y0 < $band_y0 - 0.001 || $y1 > $band_y1 + 0.001} {
            fail [format "%s spans %.2f to %.2f um, outside band %s (%.2f to %.2f)" $name $y0 $y1 $band $band_y0 $band_y1]
        } elseif {abs($side eq "north" ? $band_y1 - $y1 : $y0 - $band_y0) > 0.001} {
            fail [format "%s spans %.2f to %.2f um, not against the %s side of band %s (%.2f to %.2f)" $name $y0 $y1 $side $band $band_y0 $band_y1]
        }
        if {$previous_x1 eq ""} {
            if {$x0 - $core_x0 > 1.0} {
                fail [format "%s starts %.2f um east of the core's west edge" $name [expr {$x0 - $core_x0}]]
            }
        } else {
            set gap [expr {$x0 - $previous_x1}]
            if {$spacing ne "halo"} {
                set street [dict get $plan $spacing]
                if {$gap < $street - 0.01 || $gap > $street + 1.0} {
                    fail [format "street of %.2f um west of %s, expected %s" $gap $name $street]
                }
            }
            if {$spacing eq "halo" && ($gap < 0.0 || $gap > 2 * $halo)} {
                fail [format "gap of %.2f um west of %s, expected at most two halos" $gap $name]
            }
        }
        if {$x1 + $halo > $core_x1 - $column} {
            fail [format "%s and its halo leave %.1f um of the east column, expected at least %s" $name [expr {$core_x1 - $x1 - $halo}] $::env(ACM_EAST_COLUMN)]
        }
        set previous_x1 $x1
    }
    puts [format "Row %s ends at %.2f um with its halo, strip east of it %.2f um" $band [expr {$previous_x1 + $halo}] [expr {$core_x1 - $previous_x1 - $halo}]]
}

# Channels
# Both channels have the setting's height, and never under 27 rows, because
# the E-band channel's mouth carries the 110 E-band stream pins.
foreach band {eband_channel microwave_channel} {
    lassign [dict get $plan $band] band_y0 band_y1
    set height [expr {$band_y1 - $band_y0}]
    if {$height < 27 * [dict get $plan row_height] - 0.001} {
        fail [format "%s is %.2f um tall, under 27 rows" $band $height]
    }
    puts [format "Band %s %.2f um tall" $band $height]
}

set spine [dict get $plan spine]
if {[lindex $spine 1] - [lindex $spine 0] < 100.0} {
    fail [format "spine is %.2f um tall, under 100" [expr {[lindex $spine 1] - [lindex $spine 0]}]]
}
puts [format "Band spine %.2f um tall" [expr {[lindex $spine 1] - [lindex $spine 0]}]]

# Pockets
# A descriptor SRAM is shorter than its band, and the pocket beside it opens
# to the channel in N1 and S1 and to the spine in N2 and S2. No buffer leaves
# one, and each pocket keeps its rows. A pocket of a band that the variant
# names in ACM_POCKET_BLOCKAGES lies under a placement blockage and holds no
# cell.
set pocket_sides {N1 eband_channel N2 spine S2 spine S1 microwave_channel}
set pockets [band_pockets $block $plan]
set blocked_bands [setting ACM_POCKET_BLOCKAGES ""]
proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 + 0.01 && $oy0 <= $iy0 + 0.01 && $ox1 >= $ix1 - 0.01 && $oy1 >= $iy1 - 0.01}]
}
foreach inst $macros {
    set name [$inst getName]
    set is_queue [regexp {^u_\w+_head\W+u_queue\W+u_macro$} $name]
    if {$is_queue && ![dict exists $pockets $name]} {
        fail "descriptor SRAM $name leaves no pocket in its band"
    } elseif {!$is_queue && [dict exists $pockets $name]} {
        fail "$name leaves a pocket in band [dict get $pockets $name band], which only a descriptor SRAM should"
    }
}
dict for {name pocket} $pockets {
    set band [dict get $pocket band]
    lassign [dict get $pocket box] x0 y0 x1 y1
    set opens [dict get $pocket opens]
    if {$opens ne [dict get $pocket_sides $band]} {
        fail [format "pocket beside %s in %s opens to %s, expected %s" $name $band \
            [expr {$opens eq "" ? "the core's edge" : $opens}] [dict get $pocket_sides $band]]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        lassign [microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
        set dx [expr {min($row_x1, $x1) - max($row_x0, $x0)}]
        set dy [expr {min($row_y1, $y1) - max($row_y0, $y0)}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area + $dx * $dy}]
        }
    }
    if {$row_area <= 0.0} {
        fail "pocket beside $name in $band holds no rows"
    }
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {[covers [microns [$blockage getBBox]] [list $x0 $y0 $x1 $y1]]} {
            set blocked 1
        }
    }
    if {$band in $blocked_bands} {
        if {!$blocked} {
            fail "pocket beside $name in $band has no placement blockage"
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
                continue
            }
            lassign [microns [$inst getBBox]] cx0 cy0 cx1 cy1
            set x [expr {($cx0 + $cx1) / 2}]
            set y [expr {($cy0 + $cy1) / 2}]
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                fail "[$inst getName] lies in the blocked pocket beside $name in $band"
                break
            }
        }
    } elseif {$blocked} {
        fail "pocket beside $name in $band is blocked, but $band is not in ACM_POCKET_BLOCKAGES"
    }
    puts [format "Pocket %s beside %s: %.2f x %.2f um, %.2f to %.2f um, opens to %s, %.0f um2 of rows%s" $band $name \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] $y0 $y1 [expr {$opens eq "" ? "the core's edge" : $opens}] $row_area \
        [expr {$blocked ? ", blocked to cells" : ""}]]
}

# Keep-outs
# No row, and so no cell, comes within a halo (at least 5 um) of a macro.
if {$halo < 5.0} {
    fail "macro halo of $halo um, expected at least 5"
}
set margin [expr {round(($halo - 0.01) * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set keep_x0 [expr {[$box xMin] - $margin}]
    set keep_y0 [expr {[$box yMin] - $margin}]
    set keep_x1 [expr {[$box xMax] + $margin}]
    set keep_y1 [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $keep_x1 && $keep_x0 < [$r xMax] && [$r yMin] < $keep_y1 && $keep_y0 < [$r yMax]} {
            fail "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}

# Pins
# Each interface has its edge, its stretch of that edge and its layers. The
# north and south interfaces take the stretches that the settings name.
set stretches [pin_stretches $block $plan]
foreach {edge setting} {north ACM_NORTH_PINS south ACM_SOUTH_PINS} {
    if {![dict exists $stretches $edge,$::env($setting)]} {
        utl::error FLW 942 "$setting names $::env($setting), which is no stretch of the $edge edge."
    }
}
set spine [dict get $plan spine]
set pin_rules [list \
    {^(eb0|eb1)_}                   west  [dict get $plan eband_channel] \
    {^(eb_rpt|eb_cmd)_}             west  $spine \
    {^m_axis_}                      east  [list [lindex $spine 1] $core_y1] \
    {^(scan_en|test_mode|scan_in|scan_out)} east [list $core_y0 [lindex $spine 0]] \
    {^(cfg_|clk_core$|rst_core_n$)} north [dict get $stretches north,$::env(ACM_NORTH_PINS)] \
    {^(mw0|mw1|mw_rpt|mw_cmd)_|^clk_mw$|^rst_mw_n$} south [dict get $stretches south,$::env(ACM_SOUTH_PINS)]]
set edge_layers {north {Metal2 Metal4} south {Metal2 Metal4} east {Metal3 Metal5} west {Metal3 Metal5}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set rule {}
    foreach {pattern edge stretch} $pin_rules {
        if {[regexp $pattern $name]} {
            set rule [list $edge $stretch]
            break
        }
    }
    if {$rule eq ""} {
        fail "pin $name belongs to no interface"
        continue
    }
    lassign $rule edge stretch
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        fail "pin $name is not placed"
        continue
    }
    foreach box $boxes {
        lassign [microns $box] x0 y0 x1 y1
        set layer [[$box getTechLayer] getName]
        switch -- $edge {
            west {set on_edge [expr {$x0 <= 0.001}]; set along [expr {($y0 + $y1) / 2}]}
            east {set on_edge [expr {$x1 >= $die_width - 0.001}]; set along [expr {($y0 + $y1) / 2}]}
            south {set on_edge [expr {$y0 <= 0.001}]; set along [expr {($x0 + $x1) / 2}]}
            north {set on_edge [expr {$y1 >= $die_height - 0.001}]; set along [expr {($x0 + $x1) / 2}]}
        }
        if {!$on_edge} {
            fail [format "pin %s at (%.2f, %.2f) is not on the %s edge" $name $x0 $y0 $edge]
        } elseif {$along < [lindex $stretch 0] || $along > [lindex $stretch 1]} {
            fail [format "pin %s at %.2f um lies outside its stretch of the %s edge (%.2f to %.2f)" $name $along $edge {*}$stretch]
        }
        if {$layer ni [dict get $edge_layers $edge]} {
            fail "pin $name is on $layer, expected [join [dict get $edge_layers $edge] { or }]"
        }
    }
}

# Scan chains
# Each chain is traced in the database from its scan_in pin through SCD and Q,
# past the buffers and delay cells that repair may add, to its scan_out pin.
# There are eight, each on one clock (seven on clk_core, one on clk_mw), the
# chains of a clock differ in length by at most one flop, and no chain holds or
# ends on the first stage of a synchronizer.
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc passes_through {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] && [llength [signal_inputs $inst]] == 1}]
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[passes_through $inst]} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            break
        }
    }
    return ""
}

# Scan inputs and scan_out pins that a net reaches, past one-input cells
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [list flop $inst]
            } elseif {[$iterm isInputSignal] && [passes_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

# Synchronizer first stages
# acm_sync is flattened, so its instances are found by their meta and sync_out
# flops. The first stage is the flop whose D cone reaches a flop of the other
# clock.
set sync_flops [dict create]
set sync_members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\.(meta|sync_out)(\\\[[0-9]+\\\])?\$} [$inst getName] -> sync register]} {
        dict set sync_flops $sync $register 1
        dict lappend sync_members $sync $inst
    }
}
set first_stages [dict create]
set synchronizers 0
foreach sync [dict keys $sync_flops] {
    if {[llength [dict keys [dict get $sync_flops $sync]]] != 2} {
        continue
    }
    incr synchronizers
    set found 0
    foreach inst [dict get $sync_members $sync] {
        set own [clock_source [$inst findITerm CLK]]
        set feeding {}
        set nets [list [[$inst findITerm D] getNet]]
        set seen [dict create]
        while {[llength $nets] && [dict size $seen] < 100} {
            set nets [lassign $nets net]
            set driver [driver_of $net]
            if {$driver eq "" || [dict exists $seen [[$driver getInst] getName]]} {
                continue
            }
            set source [$driver getInst]
            dict set seen [$source getName] 1
            if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
                if {[$source findITerm CLK] ne "NULL"} {
                    lappend feeding [clock_source [$source findITerm CLK]]
                }
            } else {
                foreach iterm [signal_inputs $source] {
                    lappend nets [$iterm getNet]
                }
            }
        }
        set foreign [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $feeding ""] $own]
        if {$own ne "" && [llength $foreign]} {
            dict set first_stages [$inst getName] $sync
            incr found
        }
    }
    if {!$found} {
        fail "synchronizer $sync has no flop fed from another clock"
    }
}
if {!$synchronizers} {
    fail "no acm_sync instance found by its meta and sync_out flops"
}

# Tracing
set chained [dict create]
set chain_clock [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set flops {}
    set net [$bterm getNet]
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set after [expr {[llength $flops] ? [[lindex $flops end] getName] : [$bterm getName]}]
            fail "chain $chain has [llength $loads] scan loads after $after, expected one"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set end $load
            break
        }
        if {[dict exists $chained [$load getName]]} {
            fail "[$load getName] is reached twice, on chain $chain and chain [dict get $chained [$load getName]]"
            break
        }
        dict set chained [$load getName] $chain
        lappend flops $load
        set net [[$load findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain reaches [expr {$end eq "" ? "no scan_out pin" : $end}], expected scan_out\[$chain\]"
    }

    set clocks [lsort -unique [lmap flop $flops {clock_source [$flop findITerm CLK]}]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        fail "chain $chain is clocked by '[join $clocks {', '}]', expected one clock"
    }
    foreach flop $flops {
        if {[dict exists $first_stages [$flop getName]]} {
            fail "chain $chain holds [$flop getName], the first stage of [dict get $first_stages [$flop getName]]"
        }
    }

    # The flop that drives scan_out, walked back from the port
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set last ""
    while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
        set last [$driver getInst]
        if {![passes_through $last]} {
            break
        }
        set net [[lindex [signal_inputs $last] 0] getNet]
    }
    if {$last ne "" && [dict exists $first_stages [$last getName]]} {
        fail "chain $chain ends on [$last getName], the first stage of [dict get $first_stages [$last getName]]"
    } elseif {$last eq "" || ![llength $flops] || $last ne [lindex $flops end]} {
        fail "scan_out\[$chain\] is not driven by the last flop traced from scan_in\[$chain\]"
    }

    dict set chain_clock $chain [join $clocks /]
    dict set chain_length $chain [llength $flops]
    puts [format "Scan chain %d on %s, %d flops, %s to %s" $chain [join $clocks /] [llength $flops] \
        [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}] [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
}

# Count, clocks and balance
if {[dict size $chain_length] != 8} {
    fail "[dict size $chain_length] scan chains traced from scan_in pins, expected 8"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {[dict size $chained] != $scan_flops} {
    fail "[dict size $chained] of $scan_flops scan flops are on a chain"
}
foreach {clock expected} {clk_core 7 clk_mw 1} {
    set lengths {}
    dict for {chain length} $chain_length {
        if {[dict get $chain_clock $chain] eq $clock} {
            lappend lengths $length
        }
    }
    if {[llength $lengths] != $expected} {
        fail "[llength $lengths] scan chains on $clock, expected $expected"
    } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail "scan chains on $clock hold [join $lengths {, }] flops, more than one apart"
    }
}
puts "Scan: [dict size $chained] flops on [dict size $chain_length] chains, $synchronizers synchronizers with [dict size $first_stages] first stages"

# Pocket sinks on the band tree
# Where the band tree clocks the layout, a register or SRAM clock buffer in a
# pocket hangs below the band root of the band that the pocket opens to, not
# that of the band across the SRAM. The tree counts bands from the south.
proc clock_band {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^clock_clk_[a-z]+_band([0-9]+)_level[0-9]+_[0-9]+$} [$inst getName] -> band]} {
            return $band
        }
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[passes_through $inst]} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}
set band_tree 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_clk_[a-z]+_band[0-9]+_level} [$inst getName]]} {
        set band_tree 1
        break
    }
}
if {$band_tree} {
    set tree_bands {microwave_channel 0 spine 1 eband_channel 2}
    set pocket_sinks 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
            set clock_pin [$inst findITerm CLK]
        } elseif {[string match clock_sram_* [$inst getName]]} {
            set clock_pin [$inst findITerm A]
        } else {
            continue
        }
        lassign [microns [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        dict for {name pocket} $pockets {
            lassign [dict get $pocket box] pocket_x0 pocket_y0 pocket_x1 pocket_y1
            if {$x < $pocket_x0 || $x > $pocket_x1 || $y < $pocket_y0 || $y > $pocket_y1
                || ![dict exists $tree_bands [dict get $pocket opens]]} {
                continue
            }
            incr pocket_sinks
            set want [dict get $tree_bands [dict get $pocket opens]]
            set found [clock_band $clock_pin]
            if {$found ne $want} {
                fail [format "%s in the pocket beside %s hangs below %s, expected the root of band %d (%s)" [$inst getName] $name \
                    [expr {$found eq "" ? "no band root" : "the root of band $found"}] $want [dict get $pocket opens]]
            }
        }
    }
    puts "Pocket sinks: $pocket_sinks registers and SRAM clock buffers in pockets, checked against their band roots"
}

# Routing layers and grid
# Signals stay on Metal1 to Metal5. TopMetal2 belongs to the chip top, and the
# block's supply pins are its TopMetal1 straps.
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected Metal5"
}
if {$::env(MIN_ROUTING_LAYER) ni $layer_order} {
    fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), outside Metal1 to Metal5"
}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$wire getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} {
                fail "supply net [$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pin_layers [$net getName] [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach net {VDD VSS} {
    if {![dict exists $supply_pin_layers $net]} {
        fail "supply net $net has no block pins"
    } elseif {[dict keys [dict get $supply_pin_layers $net]] ne "TopMetal1"} {
        fail "supply net $net has pins on [dict keys [dict get $supply_pin_layers $net]], expected TopMetal1 only"
    }
}

# Spare cells
# Metal-only revisions draw on the gate groups, the spare flip-flops and the
# version pairs. Spares keep their inputs tied and their outputs open, stay out
# of the halos and keep their supplies, from placement to the final layout.
proc loads_of {iterm} {
    if {$iterm eq "" || [set net [$iterm getNet]] eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# What drives a net, past one-input cells and clock gates: a port or a pin,
# with the clock gates on the way
set ::clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
proc trace_back {net} {
    set gates {}
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [list port "port [$bterm getName]" "" $gates]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $::clock_gate_masters} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[passes_through $inst]} {
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            return [list pin [$inst getName]/[[$driver getMTerm] getName] $inst $gates]
        }
    }
    return [list none "no driver" "" $gates]
}

# Gate groups
set group_content {
    sg13g2_nand2_1 4
    sg13g2_nor2_1 4
    sg13g2_inv_1 4
    sg13g2_mux2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_xor2_1 1
    sg13g2_buf_4 1
}
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_(.+)_[0-9]+$} [$inst getName] -> group cell]} {
        dict lappend groups $group [list $inst $cell]
    }
}

# Tile rule
# The spare step put one group in every 300 um tile, counted from the die's
# lower-left corner, that held at least 150 logic cells after global
# placement. Cells added after it are known by their names (the spares, scan
# port buffers, SRAM drivers, clock trees and clock gate copies, the
# resizer's buffers, clones and hold cells, antenna diodes and fill) and are
# left out of the recount. The placer's own buffers (place*) and the port
# buffers (input*, output*) came before the spare step and count.
# The recount sees legalized places, not global placement's, and misses the
# scan_out ties that the scan stitch removes, so a tile within a few cells
# of the threshold can cross it. The summary line names the tile nearest the
# threshold for that reason.
set tile 300.0
set tile_min_cells 150
set later_cells {^(spare_|scan_(in|out)_buffer_[0-9]+$|sram_driver_[0-9]+$|clock_|clkbuf_|clkload[0-9]+$|(wire|fanout|load_slew|max_cap|hold|rebuffer|split|clone_?|buffer)[0-9]+$|ANTENNA_|FILLER_)|_copy[0-9]+$}
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]

proc tile_of {inst} {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set column [expr {int(floor((($x0 + $x1) / 2 - $::die_x0) / $::tile))}]
    set row [expr {int(floor((($y0 + $y1) / 2 - $::die_y0) / $::tile))}]
    return $column,$row
}

set tile_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match "*tap*" [$master getName]]
        || [string match "*fill*" [$master getName]] || [regexp $later_cells [$inst getName]]} {
        continue
    }
    dict incr tile_cells [tile_of $inst]
}
if {![dict size $tile_cells]} {
    fail "no logic cells found, so the spare tiles cannot be counted"
}

# Where the spare step stored its own counts, the rule is held to them, and
# the recount of the legalized layout is printed beside them.
set recount $tile_cells
set property [odb::dbStringProperty_find $block acm_spare_tile_cells]
set counts_from "legalized recount"
if {$property ne "NULL"} {
    set tile_cells [dict create {*}[$property getValue]]
    set counts_from "spare step's counts"
    dict for {key count} $tile_cells {
        set now [expr {[dict exists $recount $key] ? [dict get $recount $key] : 0}]
        if {($count >= $tile_min_cells) != ($now >= $tile_min_cells)} {
            puts "Spare tiles: tile $key held $count logic cells at the spare step and holds $now after legalization"
        }
    }
}

# Home tile of each group, where most of its cells lie
set tile_groups [dict create]
dict for {group members} $groups {
    set votes [dict create]
    foreach member $members {
        dict incr votes [tile_of [lindex $member 0]]
    }
    set home [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict lappend tile_groups $home spare_g$group
    foreach member $members {
        set here [tile_of [lindex $member 0]]
        if {$here ne $home} {
            fail "[[lindex $member 0] getName] lies in tile $here, outside its group's tile $home"
        }
    }
}

set columns [expr {int(ceil($die_width / $tile))}]
set rows [expr {int(ceil($die_height / $tile))}]
set full_tiles 0
set nearest {- Inf}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set key $column,$row
        set count [expr {[dict exists $tile_cells $key] ? [dict get $tile_cells $key] : 0}]
        set found [expr {[dict exists $tile_groups $key] ? [dict get $tile_groups $key] : {}}]
        if {$count >= $tile_min_cells} {
            incr full_tiles
            if {![llength $found]} {
                fail "tile $key holds $count logic cells and no spare gate group"
            }
        } else {
            foreach name $found {
                fail "spare gate group $name lies in tile $key, which holds $count logic cells"
            }
        }
        if {[llength $found] > 1} {
            fail "tile $key holds [llength $found] spare gate groups, [join [lsort $found] {, }], expected one"
        }
        if {$count && abs($count - $tile_min_cells) < abs([lindex $nearest 1] - $tile_min_cells)} {
            set nearest [list $key $count]
        }
    }
}
dict for {key found} $tile_groups {
    lassign [split $key ,] column row
    if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows} {
        fail "spare gate group [join $found {, }] lies in tile $key, outside the die"
    }
}
puts [format "Spare tiles: %d tiles of %.0f um, %d with at least %d logic cells (%s), %d gate groups, nearest to the threshold tile %s with %s" \
    [expr {$columns * $rows}] $tile $full_tiles $tile_min_cells $counts_from [dict size $groups] {*}$nearest]

set spares {}
set gate_count 0
set tie_count 0
set most_loads 0
dict for {group members} $groups {
    set prefix spare_g$group
    set counts [dict create]
    set ties {}
    foreach member $members {
        lassign $member inst cell
        set master [[$inst getMaster] getName]
        lappend spares $inst
        if {$master ne "sg13g2_$cell"} {
            fail "[$inst getName] is a $master"
        }
        if {$cell in {tiehi tielo}} {
            lappend ties $inst
        } else {
            dict incr counts $master
        }
    }
    dict for {master number} $group_content {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $number} {
            fail "gate group $prefix holds $found $master, expected $number"
        }
    }
    foreach master [dict keys $counts] {
        if {![dict exists $group_content $master]} {
            fail "gate group $prefix holds [dict get $counts $master] $master, which is no part of a group"
        }
    }

    foreach member $members {
        lassign $member inst cell
        if {$cell in {tiehi tielo}} {
            set loads [loads_of [output_of $inst]]
            set most_loads [expr {max($most_loads, $loads)}]
            if {$loads > 8} {
                fail "tie [$inst getName] has $loads loads, expected at most 8"
            }
            incr tie_count
            continue
        }
        incr gate_count
        foreach iterm [$inst getITerms] {
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
                if {$driver eq "" || [$driver getInst] ni $ties} {
                    fail "$pin is not driven by a tie of $prefix"
                }
            } elseif {[$iterm isOutputSignal] && [loads_of $iterm]} {
                fail "output $pin has [loads_of $iterm] loads, expected none"
            }
        }
    }
}
puts "Spares: [dict size $groups] gate groups, $gate_count gates, $tie_count ties with at most $most_loads loads each"

# Spare flip-flops
# Each joins an ungated leaf of its unit's clock, the unit's reset and a scan
# chain. Repair may size a spare up, so both drive strengths pass.
set flop_units {
    cfg_regs clk_core 2
    quality_tracker clk_core 2
    mode_controller clk_core 2
    merger clk_core 2
    egress clk_core 2
    mw0_ingress clk_mw 1
    mw1_ingress clk_mw 1
}
set spare_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_[0-9]+_ff[0-9]+$} [$inst getName] -> unit]} {
        dict lappend spare_flops $unit $inst
        lappend spares $inst
    } elseif {[regexp {^spare_(.+)_[0-9]+_tielo$} [$inst getName]]} {
        lappend spares $inst
    }
}
set flop_count [llength [concat {*}[dict values $spare_flops]]]
if {$flop_count != 24} {
    fail "$flop_count spare flip-flops, expected 24"
}
set unit_names [lmap {name clock parts} $flop_units {set name}]
foreach unit [dict keys $spare_flops] {
    if {$unit ni $unit_names} {
        fail "spare flip-flops [join [lmap inst [dict get $spare_flops $unit] {$inst getName}] {, }] belong to no unit with spares"
    }
}

# Registers behind a reset net. Resets pass the test-mode logic on their way
# from the synchronizers, so the cone is followed through any gate.
proc reset_registers {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set name [$net getName]
    if {[info exists ::reset_cone($name)]} {
        return $::reset_cone($name)
    }
    set ::reset_cone($name) {}
    set registers {}
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            set registers [list [$inst getName]]
        } else {
            foreach iterm [signal_inputs $inst] {
                lappend registers {*}[reset_registers [$iterm getNet]]
            }
        }
    }
    set ::reset_cone($name) [lsort -unique $registers]
    return $::reset_cone($name)
}

set unit_resets {}
foreach {unit clock parts} $flop_units {
    set flops [expr {[dict exists $spare_flops $unit] ? [dict get $spare_flops $unit] : {}}]
    if {[llength $flops] != 2 * $parts} {
        fail "[llength $flops] spare flip-flops in u_$unit, expected [expr {2 * $parts}]"
    }
    for {set part 0} {$part < $parts} {incr part} {
        foreach index {0 1} {
            if {[$block findInst spare_${unit}_${part}_ff$index] eq "NULL"} {
                fail "no spare flip-flop spare_${unit}_${part}_ff$index"
            }
        }
    }

    # Reset register behind most of the unit's own flip-flops on the clock
    # We look for that register in the spare's reset cone, not for the same
    # net, since placement may buffer the reset differently.
    set sources [dict create]
    foreach inst [$block getInsts] {
        if {![string match "u_$unit.*" [$inst getName]] || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm CLK] eq "NULL"
            || [lindex [trace_back [[$inst findITerm CLK] getNet]] 1] ne "port $clock"} {
            continue
        }
        foreach register [reset_registers [[$inst findITerm RESET_B] getNet]] {
            dict incr sources $register
        }
    }
    if {![dict size $sources]} {
        fail "no $clock flip-flop of u_$unit has a reset register, so its spares have none to share"
        set unit_reset ""
    } else {
        set unit_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]
        lappend unit_resets "u_$unit $unit_reset"
    }

    foreach inst $flops {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ni {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
            fail "spare flip-flop $name is a [[$inst getMaster] getName], expected sg13g2_sdfrbp_1"
            continue
        }

        set driver [expr {[[$inst findITerm D] getNet] eq "NULL" ? "" : [driver_of [[$inst findITerm D] getNet]]}]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
            fail "D of spare flip-flop $name is not driven by a tie"
        }

        lassign [trace_back [[$inst findITerm CLK] getNet]] kind source - gates
        if {[llength $gates]} {
            fail "spare flip-flop $name is clocked through clock gate [join $gates {, }]"
        }
        if {$source ne "port $clock"} {
            fail "spare flip-flop $name is clocked from $source, expected port $clock"
        }

        lassign [trace_back [[$inst findITerm SCD] getNet]] kind source scan_source
        if {![string match {port scan_in\[*} $source]
            && !($kind eq "pin" && [string match */Q $source] && [$scan_source findITerm SCD] ne "NULL")} {
            fail "SCD of spare flip-flop $name comes from $source, expected a scan flop's Q or a scan_in pin"
        }
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net eq "NULL" || ![llength [lsearch -all -inline -not -exact [scan_loads $q_net] [list flop $inst]]]} {
            fail "Q of spare flip-flop $name reaches no scan flop and no scan_out pin"
        }
        lassign [trace_back [[$inst findITerm SCE] getNet]] kind source
        if {$source ne "port scan_en"} {
            fail "SCE of spare flip-flop $name comes from $source, expected port scan_en"
        }

        set registers [reset_registers [[$inst findITerm RESET_B] getNet]]
        if {$unit_reset ni $registers} {
            fail "spare flip-flop $name is reset from [expr {[llength $registers] ? [join $registers {, }] : "no register"}], not from $unit_reset like most $clock flip-flops of u_$unit"
        }

        # A reset of the spare's own domain alone must also reach it
        set own [dict get {clk_core u_core_reset.released clk_mw u_mw_core_reset.released} $clock]
        if {![llength [lsearch -all -glob $registers "${own}*"]]} {
            fail "spare flip-flop $name is not reset by its own domain's reset synchronizer $own"
        }
    }
}
puts "Spares: $flop_count flip-flops on ungated leaves of their clocks, their units' resets and the scan chains"
puts "Spares: reset registers [join $unit_resets {, }]"

# Halos
foreach inst $spares {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [microns [$macro getBBox]] macro_x0 macro_y0 macro_x1 macro_y1
        if {$x0 < $macro_x1 + $halo - 0.01 && $macro_x0 - $halo + 0.01 < $x1
            && $y0 < $macro_y1 + $halo - 0.01 && $macro_y0 - $halo + 0.01 < $y1} {
            fail "spare cell [$inst getName] lies in the halo of [$macro getName]"
        }
    }
}

# Version pairs
set version_pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_cfg_regs\.gen_version\\?\[([0-9]+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set version_pairs $bit $side $inst
    }
}
set complete 0
set version_cells {}
foreach bit [lsort -integer [dict keys $version_pairs]] {
    if {$bit > 7} {
        fail "version pair $bit is beyond the version byte"
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach {side master} {high sg13g2_tiehi low sg13g2_tielo} {
        if {![dict exists $version_pairs $bit $side]} {
            fail "version pair $bit lacks its $master u_$side"
        } elseif {[[[dict get $version_pairs $bit $side] getMaster] getName] ne $master} {
            fail "version cell u_$side of bit $bit is a [[[dict get $version_pairs $bit $side] getMaster] getName], expected $master"
        } else {
            lappend version_cells [dict get $version_pairs $bit $side]
        }
    }
    if {[dict exists $version_pairs $bit high] && [dict exists $version_pairs $bit low]} {
        incr complete
    }
}
if {$complete != 8} {
    fail "$complete complete version pairs, expected 8"
}

set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
    if {[string match "u_cfg_regs.reg_rdata*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [microns [$inst getBBox]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
        incr registers
    }
}
if {!$registers} {
    fail "no read data register u_cfg_regs.reg_rdata* found, so the version pairs have nothing to sit beside"
}
set version 0
set widest_pair 0.0
set farthest_pair 0.0
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $version_pairs $bit high] || ![dict exists $version_pairs $bit low]} {
        continue
    }
    set high [dict get $version_pairs $bit high]
    set low [dict get $version_pairs $bit low]
    lassign [microns [$high getBBox]] high_x0 high_y0 high_x1 high_y1
    lassign [microns [$low getBBox]] low_x0 low_y0 low_x1 low_y1
    set gap [expr {hypot(max(0.0, $low_x0 - $high_x1, $high_x0 - $low_x1), max(0.0, $low_y0 - $high_y1, $high_y0 - $low_y1))}]
    set widest_pair [expr {max($widest_pair, $gap)}]
    if {$gap > 10.0} {
        fail [format "version pair %d has its cells %.1f um apart, expected at most 10" $bit $gap]
    }
    if {$registers} {
        set x [expr {($high_x0 + $high_x1 + $low_x0 + $low_x1) / 4}]
        set y [expr {($high_y0 + $high_y1 + $low_y0 + $low_y1) / 4}]
        set distance [expr {hypot($x - $sum_x / $registers, $y - $sum_y / $registers)}]
        set farthest_pair [expr {max($farthest_pair, $distance)}]
        if {$distance > 150.0} {
            fail [format "version pair %d lies %.1f um from the read data registers, expected at most 150" $bit $distance]
        }
    }

    # The loaded cell of each pair gives the bit
    set high_loads [loads_of [output_of $high]]
    set low_loads [loads_of [output_of $low]]
    if {($high_loads > 0) == ($low_loads > 0)} {
        fail "version pair $bit has loads on [expr {$high_loads ? "both cells" : "neither cell"}], expected one"
    } elseif {$high_loads} {
        set version [expr {$version | (1 << $bit)}]
    }
}
puts [format "Version: %d pairs, cells at most %.1f um apart, pairs at most %.1f um from the %d read data registers" \
    $complete $widest_pair $farthest_pair $registers]
puts [format "Version: this layout reads version byte 0x%02X" $version]

# Supplies of spares and version cells
foreach inst [concat $spares $version_cells] {
    foreach supply {VDD VSS} {
        set iterm [$inst findITerm $supply]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "[$inst getName] has no $supply connection"
        }
    }
}

if {[llength $failures]} {
    utl::error FLW 941 "[llength $failures] floorplan checks failed on $::env(ACM_CHECK_ODB)."
}
puts "Floorplan checks passed on $::env(ACM_CHECK_ODB)."
