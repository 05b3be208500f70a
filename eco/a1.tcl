# Revision A1 of cliffrose_acm: the fast_fade status bit and version 0x02, in metal alone

foreach name {ACM_START_ODB ACM_START_PARASITICS ACM_A1_NETS ACM_A1_STATUS_BIT ACM_A1_VERSION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1201 "$name is not set. Run the change through eco/a1.mk."
    }
}
set eco_dir [file dirname [file normalize [info script]]]
set root [file dirname $eco_dir]
package require json

# Start database and constraints of the faster grade
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACM_START_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
set ::scan_controls_free 1
set ::env(CORE_PERIOD) 7.5
read_sdc [file join $root constraints func.sdc]
unset ::scan_controls_free
foreach {corner file} {slow slow_1p08V_125C.spef typ typ_1p20V_25C.spef fast fast_1p32V_m40C.spef} {
    read_spef -corner $corner [file join $::env(ACM_START_PARASITICS) $file]
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read data slack of every free STATUS bit at 7.5 ns, on sign-off's
# extraction of the start. The chosen bit's read value takes the STATUS
# term in its last gate (STATUS read, below).
set read_data_pins [dict create]
foreach cell [get_cells u_cfg_regs.reg_rdata*] {
    if {[regexp {reg_rdata\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> bit]} {
        dict set read_data_pins $bit [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
}
puts "Free STATUS bits, read data setup slack at 7.5 ns, slow corner:"
for {set bit 13} {$bit < 32} {incr bit} {
    if {![dict exists $read_data_pins $bit]} {
        utl::error FLW 1205 "Read data register $bit of u_cfg_regs not found."
    }
    set path [lindex [find_timing_paths -to [dict get $read_data_pins $bit] -path_delay max -corner slow] 0]
    set marker [expr {$bit == $::env(ACM_A1_STATUS_BIT) ? "  fast_fade" : ""}]
    puts [format "  bit %2d  %7.3f ns%s" $bit [get_property $path slack] $marker]
}

# Start state: every cell's master and place, every signal net's pins
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc signal_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set start_cells [dict create]
set start_connected {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[signal_pins $inst]} {
        lappend start_connected $inst
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set start_nets [$net getName] [net_pins $net]
}

# Clock nets, from the clock ports through the tree's buffers and clock gates
# to the register and SRAM clock pins
proc clock_nets {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue [lmap port {clk_core clk_mw} {[$block findBTerm $port] getNet}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

set ::clock_nets [clock_nets]
set typed [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
puts "Clock nets: [dict size $::clock_nets] reached from the clock ports, [llength $typed] of type CLOCK"

global_route -start_incremental

# Nets found by function
# scripts/find_nets.py matched each term of the change against the start's
# netlist by simulation. A term may be found only inverted.
set found [dict create]
set file [open $::env(ACM_A1_NETS)]
set report [json::json2dict [read $file]]
close $file
foreach target [dict get $report targets] {
    foreach match [dict get $target matches] {
        dict lappend found [dict get $target name] [list [dict get $match net] [dict get $match polarity]]
    }
}

proc odb_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Held Metal2, in 20 um bins
set ::bin_size [expr {int(20 * $dbu)}]
proc bins {x_min y_min x_max y_max} {
    set keys {}
    for {set i [expr {$x_min / $::bin_size}]} {$i <= $x_max / $::bin_size} {incr i} {
        for {set j [expr {$y_min / $::bin_size}]} {$j <= $y_max / $::bin_size} {incr j} {
            lappend keys $i,$j
        }
    }
    return $keys
}

set ::held_metal2 [dict create]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
dict for {name net} $::clock_nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {![$shape isVia]} {
                set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            } else {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set point [odb::dbWirePathShape_point_get $piece]
                set boxes [lmap box [$via getBoxes] {
                    list [[$box getTechLayer] getName] \
                        [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                        [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]
                }]
            }
            foreach box $boxes {
                if {[lindex $box 0] eq "Metal2"} {
                    foreach key [bins {*}[lrange $box 1 end]] {
                        dict lappend ::held_metal2 $key [linsert [lrange $box 1 end] end $name]
                    }
                }
            }
        }
    }
}
odb::delete_dbWirePathItr $paths
odb::delete_dbWirePath $path
odb::delete_dbWirePathShape $piece

# A cell's first unrouted pin that held Metal2 lies over, with the held net
# The held route cannot move that wire, and every via onto the pin shorts it
# (four shorts with clock_stage_1508_net over spare_g23_inv_1_0 and
# spare_g23_nand2_1_0). A routed pin already has a legal via, which a new net
# can take, so only unrouted pins are looked at.
proc held_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}
            || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL")} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            foreach key [bins [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
                if {![dict exists $::held_metal2 $key]} {
                    continue
                }
                foreach box [dict get $::held_metal2 $key] {
                    lassign $box x_min y_min x_max y_max net
                    if {$x_min <= [$rect xMax] && $x_max >= [$rect xMin] && $y_min <= [$rect yMax] && $y_max >= [$rect yMin]} {
                        return [list [[$iterm getMTerm] getName] $net]
                    }
                }
            }
        }
    }
    return {}
}

# Spare gates with every output open and no pin under held Metal2, by master
set ::free_spares [dict create]
set passed_over {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_} [$inst getName]] || [string match *tie* [$inst getName]]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set open 0
        }
    }
    if {!$open} {
        continue
    }
    set held [held_pin $inst]
    if {[llength $held]} {
        lappend passed_over [list [$inst getName] {*}$held]
        continue
    }
    dict lappend ::free_spares [[$inst getMaster] getName] $inst
}
puts "Free spares passed over, a pin under held Metal2: [llength $passed_over]"
foreach entry [lsort $passed_over] {
    lassign $entry name pin net
    puts "  $name $pin under $net"
}
set ::touched [dict create]
set ::used {}
set ::new_nets {}

# Spares, their tie nets and the version cells are dont_touch in the base,
# which also forbids reconnecting them, so each is released before its edit.
proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

proc touch {net} {
    if {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]} {
        utl::error FLW 1222 "The change touches clock net [$net getName]."
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

# The free spare of a master nearest a point, with its inputs taken off their ties
proc take {master x y} {
    set best {}
    set distance Inf
    foreach inst [dict get $::free_spares sg13g2_$master] {
        lassign [inst_center $inst] spare_x spare_y
        set here [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $inst
        }
    }
    if {$best eq ""} {
        utl::error FLW 1202 "No free spare $master is left."
    }
    set spares [dict get $::free_spares sg13g2_$master]
    dict set ::free_spares sg13g2_$master [lsearch -all -inline -not -exact $spares $best]
    release $best
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
    lappend ::used [list [$best getName] $master [format "%.0f um from the wanted spot" $distance]]
    return $best
}

proc connect {inst pin net} {
    release $inst
    $net setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A spare's output on a new net
proc output {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    [$inst findITerm $pin] connect $net
    touch $net
    lappend ::new_nets $name
    return $net
}

# A found term in the wanted polarity, through a spare inverter where only
# its complement exists
proc term {name polarity x y {loads 1}} {
    if {![dict exists $::found $name]} {
        utl::error FLW 1203 "Term $name was not found in the start's netlist."
    }
    # Of several copies of a term (a buffered net has many), a leaf copy
    # that keeps most setup slack once a wire to the spot is counted (at
    # 2 ps a micron, about what a long Metal3 wire costs a weak driver here),
    # with room under the fanout limit of 8 for the new loads. A copy that
    # feeds other copies is taken only when no leaf is left, since its new
    # load slows every copy below it. The other polarity needs room for one
    # inverter, and a copy with room for one load only takes a spare buffer.
    set drivers {}
    foreach match [dict get $::found $name] {
        set net [odb_net [lindex $match 0]]
        if {$net eq "NULL"} {
            utl::error FLW 1204 "Net [lindex $match 0] of term $name is not in the database."
        }
        if {[driver_of $net] ne "NULL"} {
            lappend drivers [[driver_of $net] getName]
        }
    }
    set other [expr {$polarity eq "+" ? "-" : "+"}]
    foreach pass {leaf any} {
        foreach key [list $polarity $other short] {
            set best($key) {}
            set score($key) -Inf
        }
        foreach match [dict get $::found $name] {
            lassign $match net_name sense
            set net [odb_net $net_name]
            set driver [driver_of $net]
            set room [expr {9 - [llength [$net getITerms]]}]
            if {$driver eq "NULL" || $room < 1} {
                continue
            }
            if {$pass eq "leaf" && [llength [lmap iterm [$net getITerms] {
                expr {[[$iterm getInst] getName] in $drivers && [$iterm isInputSignal] ? 1 : [continue]}
            }]]} {
                continue
            }
            lassign [inst_center $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            set sta_net [get_nets -quiet [$net getName]]
            set path [expr {[llength $sta_net] ? [lindex [find_timing_paths -through $sta_net -path_delay max -corner slow] 0] : ""}]
            set slack [expr {$path eq "" ? 10.0 : [get_property $path slack]}]
            set here [expr {$slack - 0.002 * $distance}]
            set key [expr {$sense eq $polarity && $room < $loads ? "short" : $sense}]
            if {$here > $score($key)} {
                set score($key) $here
                set best($key) $net
            }
        }
        if {$best($polarity) ne "" || $best($other) ne "" || $best(short) ne ""} {
            break
        }
    }
    if {$best($polarity) ne ""} {
        return $best($polarity)
    }
    if {$best($other) ne ""} {
        set inverter [take inv_1 $x $y]
        connect $inverter A $best($other)
        return [output $inverter Y a1_${name}_[expr {$polarity eq "+" ? "true" : "false"}]]
    }
    if {$best(short) ne ""} {
        set buffer [take buf_4 $x $y]
        connect $buffer A $best(short)
        return [output $buffer X a1_${name}_[expr {$polarity eq "+" ? "true" : "false"}]]
    }
    utl::error FLW 1217 "Term $name has no net with a driver and room for one more load."
}
set ::dbu $dbu
set ::found $found

# Version byte
# Each bit's net moves to the tie cell of the new value. The other cell's
# output is left open, as the unloaded cell of each pair was.
# The new cell's pin can lie under a held clock wire on Metal2, where the
# router can reach it only through a short: in the layout of ffd4237 (run
# release-1.7) bit 0's tielo lay under clock_clk_core_level3_1494_net, and the
# held route ended with two shorts between that net and the bit's. Such a
# bit takes, after the others, the nearest tie cell of its new value whose
# output is open and whose pin is clear: a cell that another bit has just
# left, or the open cell of another pair.
proc move_bit {bit from to} {
    set bit_net [$from getNet]
    $from disconnect
    if {[$to getNet] ne "NULL"} {
        set open_net [$to getNet]
        $to disconnect
        if {![llength [$open_net getITerms]] && ![llength [$open_net getBTerms]]} {
            odb::dbNet_destroy $open_net
        }
    }
    $to connect $bit_net
    touch $bit_net
    # The released cell gets an open net of its own, named after it as the
    # base's are. A cell left with no net at all is written to the netlist
    # without pins, and sign-off then counts it as removed.
    set open_name [regsub {u_(high|low)$} [[$from getInst] getName] {\1}]
    $from connect [odb::dbNet_create [ord::get_db_block] $open_name]
    [$from getNet] setSigType SIGNAL
    puts "Version: bit $bit moved to [[$to getInst] getName]"
}

set version [expr {$::env(ACM_A1_VERSION)}]
set blocked_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_cfg_regs.gen_version\\\[$bit\\\].u_bit.u_high"]
    set low [$block findInst "u_cfg_regs.gen_version\\\[$bit\\\].u_bit.u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        utl::error FLW 1206 "Version pair $bit is not complete."
    }
    set high_net [[$high findITerm L_HI] getNet]
    set low_net [[$low findITerm L_LO] getNet]
    set high_loads [expr {$high_net eq "NULL" ? 0 : [llength [$high_net getITerms]] - 1}]
    set low_loads [expr {$low_net eq "NULL" ? 0 : [llength [$low_net getITerms]] - 1}]
    if {($high_loads > 0) == ($low_loads > 0)} {
        utl::error FLW 1207 "Version pair $bit has $high_loads loads on its tiehi and $low_loads on its tielo."
    }
    set value [expr {($version >> $bit) & 1}]
    if {$value == ($high_loads > 0)} {
        continue
    }
    release $high
    release $low
    if {$value} {
        set from [$low findITerm L_LO]
        set to [$high findITerm L_HI]
    } else {
        set from [$high findITerm L_HI]
        set to [$low findITerm L_LO]
    }
    set held [held_pin [$to getInst]]
    if {[llength $held]} {
        puts "Version: bit $bit's [[$to getInst] getName] passed over: [join $held { under }]"
        lappend blocked_bits [list $bit $from [[$to getInst] getMaster]]
        continue
    }
    move_bit $bit $from $to
}
foreach entry $blocked_bits {
    lassign $entry bit from master
    lassign [[$from getInst] getLocation] x0 y0
    set best ""
    set distance Inf
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || ([$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1)
            || [llength [held_pin $inst]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set d [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$d < $distance} {
            set best $output
            set distance $d
        }
    }
    if {$best eq ""} {
        utl::error FLW 1225 "Version bit $bit has no open [$master getName] with a clear pin."
    }
    release [$best getInst]
    move_bit $bit $from $best
}

# fast_fade register
# A spare flip-flop of the tracker's region, nearest the step-down logic,
# since the set term is the latest of its inputs. Its reset is the core's and
# its clock an ungated leaf, as the register in the patched RTL.
if {![dict exists $found step_down_request]} {
    utl::error FLW 1210 "Term step_down_request was not found in the start's netlist."
}
set request_driver [driver_of [odb_net [lindex [dict get $found step_down_request] 0 0]]]
lassign [inst_center $request_driver] near_x near_y
set flop {}
set distance Inf
foreach inst [$block getInsts] {
    if {![regexp {^spare_quality_tracker_[0-9]+_ff[0-9]+$} [$inst getName]]} {
        continue
    }
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || [driver_of $d_net] eq "NULL" || [[[driver_of $d_net] getMaster] getName] ne "sg13g2_tielo"} {
        continue
    }
    set held [held_pin $inst]
    if {[llength $held]} {
        puts "Spare flip-flop [$inst getName] passed over: [join $held { under }]"
        continue
    }
    lassign [inst_center $inst] x y
    set here [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$here < $distance} {
        set distance $here
        set flop $inst
    }
}
if {$flop eq ""} {
    utl::error FLW 1208 "No free spare flip-flop in the tracker's region."
}
lassign [inst_center $flop] flop_x flop_y
set request_net [term step_down_request + $flop_x $flop_y]
lappend ::used [list [$flop getName] sdfrbp_1 "fast_fade"]

# Slope below the limit
# Synthesis merged the comparison into the step-down logic, so it is built
# again as a ripple chain from bit 0 up. With a = !slope[k] and b = limit[k]
# (a = slope[8] and b = !limit[8] for the sign bit), below(k, 0) is the
# majority of a, b and below(k - 1, 0). The stages alternate in polarity so
# that they take only nand2, nor2, mux2 and a21oi spares:
#   true carry c:     !below = mux2(S = c, A0 = nand2(a, b), A1 = nor2(a, b))
#   inverted carry:    below = a21oi(A1 = !c, A2 = nand2(a, b), B1 = nor2(a, b))
# A spare group holds four nand2, four nor2, two mux2 and two a21oi, so four
# bits fit in one group, and each stage is built around its nand2. An earlier
# chain of one xor2 and one mux2 a bit took the one xor2 of eight groups, and
# its nets between groups, up to 600 um long into minimum gates, broke the
# antenna rule.
# The chain starts from the highest below(k, 0) found in the netlist, in
# either polarity, or from bit 0.
proc found_term {name} {
    return [dict exists $::found $name]
}

proc found_polarities {name} {
    if {![found_term $name]} {
        return {}
    }
    return [lsort -unique [lmap match [dict get $::found $name] {lindex $match 1}]]
}

proc stage {bit carry polarity x y} {
    set both [take nand2_1 $x $y]
    lassign [inst_center $both] x y
    if {$bit == 8} {
        set a [term slope_bit_8 + $x $y 2]
        set b [term limit_bit_8 - $x $y 2]
    } else {
        set a [term slope_bit_$bit - $x $y 2]
        set b [term limit_bit_$bit + $x $y 2]
    }
    connect $both A $a
    connect $both B $b
    set not_both [output $both Y a1_nand_$bit]
    set either [take nor2_1 $x $y]
    connect $either A $a
    connect $either B $b
    set neither [output $either Y a1_nor_$bit]
    if {$polarity eq "+"} {
        set select [take mux2_1 $x $y]
        connect $select S $carry
        connect $select A0 $not_both
        connect $select A1 $neither
        return [list [output $select X a1_not_below_${bit}_0] -]
    }
    set join [take a21oi_1 $x $y]
    connect $join A1 $carry
    connect $join A2 $not_both
    connect $join B1 $neither
    return [list [output $join Y a1_below_${bit}_0] +]
}

proc slope_below {x y} {
    set first -1
    for {set bit 7} {$bit >= 0} {incr bit -1} {
        if {[llength [found_polarities below_${bit}_0]]} {
            set first $bit
            break
        }
    }
    if {$first >= 0} {
        # The found polarity that makes the chain end true: eight stages less
        # the found bits, each inverting
        set polarity [expr {(8 - $first) % 2 ? "-" : "+"}]
        set carry [term below_${first}_0 $polarity $x $y]
    } else {
        # Bit 0 alone: below where the limit's bit is 1 and the slope's is 0
        set gate [take nor2_1 $x $y]
        connect $gate A [term slope_bit_0 + $x $y]
        connect $gate B [term limit_bit_0 - $x $y]
        set carry [output $gate Y a1_below_0_0]
        set polarity +
        set first 0
    }
    for {set bit [expr {$first + 1}]} {$bit <= 8} {incr bit} {
        lassign [stage $bit $carry $polarity $x $y] carry polarity
    }
    if {$polarity ne "+"} {
        utl::error FLW 1227 "The chain ends inverted."
    }
    return $carry
}

# Gates beside the flip-flop, ahead of the chain's
set set_gate [take nand2_1 $flop_x $flop_y]
set next_gate [take o21ai_1 $flop_x $flop_y]
set term_gate [take nand2_1 $flop_x $flop_y]

if {[found_term slope_below]} {
    set slope_net [term slope_below + $flop_x $flop_y]
} else {
    set slope_net [slope_below $flop_x $flop_y]
}

# Next state: set | (fast_fade & !clear), with a set winning over a clear
connect $set_gate A $request_net
connect $set_gate B $slope_net
set set_false [output $set_gate Y a1_fast_fade_set_n]
connect $next_gate B1 $set_false
connect $next_gate A2 [term clear + $flop_x $flop_y]
set state_false [output $flop Q_N a1_fast_fade_n]
connect $next_gate A1 $state_false
set next_net [output $next_gate Y a1_fast_fade_next]
connect $flop D $next_net
set state_net [[$flop findITerm Q] getNet]

# STATUS read: read_value | (STATUS decode & fast_fade) into reg_rdata
set bit $::env(ACM_A1_STATUS_BIT)
set data_flop [sta::sta_to_db_inst [get_cells -of_objects [dict get $read_data_pins $bit]]]
set data_old [[$data_flop findITerm D] getNet]
lassign [inst_center $data_flop] data_x data_y

# The STATUS term is built beside the fast_fade flip-flop, where the status
# decode is driven too, so that one wire crosses to the read data path
# instead of two. Taken beside the read data flip-flop, both of its inputs
# ended on a nand2_1 after over 600 um, and both broke the antenna rule at
# spare_g26_nand2_1_0 (Metal4, 271 and 211 against 200).
set decode [term status_decode + $flop_x $flop_y]
connect $term_gate A $state_net
connect $term_gate B $decode
set term_false [output $term_gate Y a1_status_fast_fade_n]
# The OR goes into the read value's last gate, a NAND: the input of it with
# the most setup slack is ANDed with the STATUS term's complement by a
# mux2_1, which passes that input while the term is false and its group's
# tie-low while it is true, so the gate's output is forced high. The read
# value's own worst path keeps its gates. On the layout of ffd4237 the
# nearest free spares stand 210 um from that gate, and an inverter and an
# o21ai_1 after it (0.51 ns with their wires) missed 7.5 ns by 0.122 ns,
# one mux2_1 after it by 0.164 ns. The term's wire crosses from the
# tracker's region and ends on the select pin, whose gate area (0.407 um2)
# is above a nand2_1 input's (0.242), on which the term once ended at 200.86
# against 200 on Metal4.
set last [driver_of $data_old]
if {$last eq "NULL" || ![regexp {^sg13g2_nand[234]_} [[$last getMaster] getName]]} {
    utl::error FLW 1228 "The read value of bit $bit is not driven by a NAND gate."
}
set side ""
set side_slack -Inf
foreach iterm [$last getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set pin [get_pins -of_objects [get_cells [$last getName]] -filter "name == [[$iterm getMTerm] getName]"]
    set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
    set slack [expr {$path eq "" ? 10.0 : [get_property $path slack]}]
    puts [format "STATUS read: %s/%s keeps %.3f ns at 7.5 ns" [$last getName] [[$iterm getMTerm] getName] $slack]
    if {$slack > $side_slack} {
        set side $iterm
        set side_slack $slack
    }
}
# Of the free mux2_1 within a tenth more than the nearest one's distance from
# the NAND, the one nearest the term's gate: spare_g18_mux2_1_1, nearest the
# NAND (223 um), left the term 827 um of wire and Metal3 at 210.45 against
# 200 on the select pin; spare_g24_mux2_1_0 is 230 um from the NAND and 653 um
# from the term's gate.
lassign [inst_center $last] last_x last_y
lassign [inst_center $term_gate] term_x term_y
set nearest Inf
foreach inst [dict get $::free_spares sg13g2_mux2_1] {
    lassign [inst_center $inst] x y
    set nearest [expr {min($nearest, abs($x - $last_x) + abs($y - $last_y))}]
}
set pick ""
set pick_distance Inf
foreach inst [dict get $::free_spares sg13g2_mux2_1] {
    lassign [inst_center $inst] x y
    set to_term [expr {abs($x - $term_x) + abs($y - $term_y)}]
    if {abs($x - $last_x) + abs($y - $last_y) <= 1.1 * $nearest && $to_term < $pick_distance} {
        set pick $inst
        set pick_distance $to_term
    }
}
if {$pick eq ""} {
    utl::error FLW 1202 "No free spare mux2_1 is left."
}
set data_gate [take mux2_1 {*}[inst_center $pick]]
set data_low [$block findNet [regsub {_mux2_1_[0-9]+$} [$data_gate getName] {_lo_0}]]
if {$data_low eq "NULL"} {
    utl::error FLW 1226 "Spare [$data_gate getName] has no tie-low net in its group."
}
connect $data_gate A0 $data_low
connect $data_gate A1 [$side getNet]
connect $data_gate S $term_false
set data_new [output $data_gate X a1_read_term]
connect $last [[$side getMTerm] getName] $data_new
puts "STATUS read: the term enters [$last getName]/[[$side getMTerm] getName] through [$data_gate getName]"

# Nothing but wires
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        utl::error FLW 1211 "Cell $name was added."
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
        utl::error FLW 1212 "Cell $name was resized or moved."
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    utl::error FLW 1213 "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed."
}
foreach inst $start_connected {
    if {![signal_pins $inst]} {
        utl::error FLW 1214 "Cell [$inst getName] lost every connection, so the netlist would list it without pins."
    }
}

# Spares used and nets touched
puts "Spares used:"
foreach entry $::used {
    puts "  [join $entry {  }]"
}
puts "Nets touched: [dict size $::touched], new: [join $::new_nets { }]"
foreach name [lsort [dict keys $::touched]] {
    set before [expr {[dict exists $start_nets $name] ? [llength [dict get $start_nets $name]] : 0}]
    set net [dict get $::touched $name]
    puts "  $name: $before pins before, [llength [net_pins $net]] after"
}

# Incremental routing of the touched nets
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_a1.rpt

# Detailed routing with every clock net held
# The router also rips up and moves nets that it was not given, clock nets
# among them, and neither FIXED wires nor dont_touch stop it. So it runs in a
# scratch session from the patched DEF, where the clock nets are special
# wiring (scripts/held_route.tcl), and the wires it writes anew are spliced
# into this database, which keeps what a DEF does not carry (dont_touch,
# FIRM placement, the netlist's bus order).
set scratch $::env(OBJECTS_DIR)/a1_route
file mkdir $scratch
write_def $scratch/patched.def
write_guides $scratch/patched.guide
set ::env(ACM_HELD_DEF) $scratch/patched.def
set ::env(ACM_HELD_GUIDES) $scratch/patched.guide
set ::env(ACM_HELD_NETS) $scratch/held_nets.txt
set ::env(ACM_HELD_WIRES) $scratch/wires.txt
set ::env(ACM_HELD_DRC) $::env(REPORTS_DIR)/5_route_drc.rpt
set ::env(ACM_HELD_ANTENNAS) $::env(REPORTS_DIR)/held_route_antennas.log
set log $::env(LOG_DIR)/6_0_a1_route.log

# Nets moved beyond the change
# The router also moves nets that it was not given, and a moved net can break
# the antenna rule (net19114 at u_cfg_regs.skip_timeout[14]$_DFF_PN0_/D in the
# first run, Metal3 213.75 against 200). Such a net is held with its wire from
# the start for the next round, and the router routes the change around it.
# Violations on the touched nets are left to the check after the splice.
set held_names [dict keys $::clock_nets]
for {set round 1} {1} {incr round} {
    set file [open $scratch/held_nets.txt w]
    puts $file [join [lsort $held_names] \n]
    close $file
    file delete $scratch/wires.txt $::env(ACM_HELD_DRC) $::env(ACM_HELD_ANTENNAS)
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join $root scripts held_route.tcl] > $log 2>@1}]
        || ![file exists $scratch/wires.txt]} {
        utl::error FLW 1224 "Routing with the clock nets held failed ($log)."
    }
    file copy -force $log $::env(LOG_DIR)/6_0_a1_route_$round.log

    if {![file exists $::env(ACM_HELD_ANTENNAS)]} {
        utl::error FLW 1228 "The held route wrote no antenna report ($log)."
    }
    set file [open $::env(ACM_HELD_ANTENNAS)]
    set violating [regexp -all -inline -line {^Net: (\S+)} [read $file]]
    close $file
    set moved {}
    foreach {-> name} $violating {
        if {![dict exists $::touched $name]} {
            lappend moved $name
        }
    }
    puts "Held route round $round: [expr {[llength $violating] / 2}] nets with antenna violations, [llength $moved] of them moved beyond the change"
    if {![llength $moved] || $round == 3} {
        break
    }
    puts "  held from the start in the next round: [join $moved { }]"
    lappend held_names {*}$moved
}

proc splice {net steps} {
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $steps]} {
        return
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set values [lrange $step 1 end]
        switch [lindex $step 0] {
            path {
                $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1]
            }
            point {
                # With three values Tcl calls the overload that takes an extension.
                $encoder addPoint {*}$values
            }
            via {
                set via [[ord::get_db_block] findVia [lindex $values 0]]
                if {$via eq "NULL"} {
                    utl::error FLW 1225 "Via [lindex $values 0] of net [$net getName] is not in this database."
                }
                $encoder addVia $via
            }
            tech_via {
                $encoder addTechVia [$tech findVia [lindex $values 0]]
            }
            rect {
                $encoder addRect {*}$values
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

set file [open $scratch/wires.txt]
set spliced {}
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $::clock_nets $name]} {
        utl::error FLW 1226 "The scratch session wrote wires for net $name, which is missing here or a clock net."
    }
    splice $net $steps
    lappend spliced $name
}
close $file
puts "Nets spliced from the scratch session: [llength $spliced]"
if {![design_is_routed]} {
    utl::error FLW 1215 "The design has unrouted nets."
}

# Antennas cannot be repaired with diodes here, since no cell may be added.
if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
    write_db $::env(OBJECTS_DIR)/6_0_a1_antenna_fail.odb
    utl::error FLW 1216 "Antenna violations after the change ($::env(REPORTS_DIR)/drt_antennas.log)."
}

# Wire of the touched nets, and nets the router moved beyond them
puts "Wire of the touched nets after the change:"
report_wire_length -net [dict keys $::touched] -detailed_route
set rerouted [lmap name $spliced {expr {[dict exists $::touched $name] ? [continue] : $name}}]
puts "Rerouted beyond the touched nets: [llength $rerouted]"
foreach name $rerouted {
    puts "  $name"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
