# Clock trees of clk_core and clk_mw, built before the flow's tree step

# Each clock gets a tree of fixed depth built from the sinks' places. Leaf
# buffers drive at most eight registers. Clock gates are cloned, one copy for
# each group of up to four nearby leaves, and ungated leaves get a buf_1 stage
# in the same place, so every register sits the same number of stages below
# the root. The levels above are clustered eight at a time up to one root,
# which a trunk joins to a buffer at the clock pin. Each SRAM clock pin gets
# a buffer of its own, hung three levels above the leaves, which is where its
# lead comes from. The flow's tree builder then finds every clock net already
# buffered and leaves it alone.
set fanout 8
set gate_leaves 2
set leaf_span 120.0
set gate_span 150.0
set sram_level 4
set leaf_slew 0.150
set sram_slew 0.080
set inner_slew 0.120
set trunk_step 2000.0
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ORFS sources this file inside a procedure, so what the procedures below
# share is global.
set ::block [ord::get_db_block]
set block $::block
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set dbu $::dbu

# Macros with their halo, where no buffer can stand
set ::keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::keepouts [list [expr {[$box xMin] / $dbu - 12}] [expr {[$box yMin] / $dbu - 12}] \
            [expr {[$box xMax] / $dbu + 12}] [expr {[$box yMax] / $dbu + 12}]]
    }
}
set core [$block getCoreArea]
set ::core_box [list [expr {[$core xMin] / $dbu + 5}] [expr {[$core yMin] / $dbu + 5}] \
    [expr {[$core xMax] / $dbu - 5}] [expr {[$core yMax] / $dbu - 5}]]

source [file join [file dirname [info script]] tree_common.tcl]

set ::tree_buffers {}
set clone_count 0
set sram_buffers 0
set summary {}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    set root_net [$bterm getNet]

    # Sinks of the port's net, by kind
    set registers {}
    set gates {}
    set srams [dict create]
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict lappend srams [$inst getName] $iterm
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates $inst
        } elseif {[$master isSequential]} {
            lappend registers [list $iterm {*}[centre $iterm]]
        } else {
            utl::error FLW 980 "$clock_name drives [$inst getName] ([$master getName]), which is neither register, clock gate nor SRAM."
        }
    }

    # Level 1 and 2 under the clock gates: leaves of up to eight registers,
    # and one copy of the gate for every group of up to four leaves
    set level2 {}
    set gated 0
    foreach gate $gates {
        set gate_net [[$gate findITerm GCLK] getNet]
        set gate_registers {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isInputSignal]} {
                if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
                    utl::error FLW 981 "Clock gate [$gate getName] drives [[$iterm getInst] getName], which is not a register."
                }
                lappend gate_registers [list $iterm {*}[centre $iterm]]
            }
        }
        incr gated [llength $gate_registers]
        set leaves {}
        foreach group [cluster $gate_registers $fanout $leaf_span] {
            set name clock_leaf_[llength $::tree_buffers]
            lappend leaves [add_driver $name [leaf_master $group] {*}[mean_place $group] [lmap point $group {lindex $point 0}]]
        }
        set copy 0
        foreach group [cluster $leaves $gate_leaves $gate_span] {
            lassign [mean_place $group] x y
            if {$copy == 0} {
                set instance $gate
                set output [[$gate findITerm GCLK] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                    }
                }
            } else {
                set instance [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
                foreach pin {GATE SCE} {
                    [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$instance findITerm CLK] connect $root_net
                set output [odb::dbNet_create $block "[$gate getName]_copy${copy}_clock"]
                [$instance findITerm GCLK] connect $output
                incr clone_count
            }
            $output setSigType CLOCK
            place_inst $instance $x $y
            foreach point $group {
                [lindex $point 0] connect $output
            }
            lappend level2 [list [$instance findITerm CLK] {*}[centre [$instance findITerm CLK]]]
            incr copy
        }
    }

    # Levels 1 and 2 of the free registers: the buf_1 stage stands for the
    # clock gate that the gated leaves have above them
    set leaves {}
    foreach group [cluster $registers $fanout $leaf_span] {
        set name clock_leaf_[llength $::tree_buffers]
        lappend leaves [add_driver $name [leaf_master $group] {*}[mean_place $group] [lmap point $group {lindex $point 0}]]
    }
    foreach group [cluster $leaves $gate_leaves $gate_span] {
        set name clock_stage_[llength $::tree_buffers]
        lappend level2 [add_driver $name sg13g2_buf_1 {*}[mean_place $group] [lmap point $group {lindex $point 0}]]
    }

    # SRAM clock pins, one buffer at each macro's pins
    set sram_points {}
    dict for {macro iterms} $srams {
        lassign [mean_place [lmap iterm $iterms {list $iterm {*}[centre $iterm]}]] x y
        set box [[$block findInst $macro] getBBox]
        set y [expr {abs($y - [$box yMin] / $dbu) < abs($y - [$box yMax] / $dbu) ? [$box yMin] / $dbu - 14 : [$box yMax] / $dbu + 14}]
        set name clock_sram_[llength $::tree_buffers]
        lappend sram_points [add_driver $name sg13g2_buf_16 $x $y $iterms]
        incr sram_buffers
    }

    # Levels above, eight at a time, up to the root
    set level 2
    set sinks $level2
    while {1} {
        if {$level == $sram_level} {
            set sinks [concat $sinks $sram_points]
        }
        incr level
        set parents {}
        foreach group [cluster $sinks $fanout] {
            set name clock_${clock_name}_level${level}_[llength $::tree_buffers]
            lappend parents [add_driver $name sg13g2_buf_4 {*}[mean_place $group] [lmap point $group {lindex $point 0}]]
        }
        set sinks $parents
        if {[llength $sinks] == 1 && $level > $sram_level} {
            break
        }
    }
    set root [lindex $sinks 0]

    # Trunk from the clock pin to the root: a buffer at the pin, and repeaters
    # along the way where the root is far
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    lassign [lrange $root 1 2] root_x root_y
    set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
    set repeaters [expr {int($length / $trunk_step)}]
    set load [lindex $root 0]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($repeaters + 1)}]
        set x [expr {$pin_x + ($root_x - $pin_x) * $fraction}]
        set y [expr {$pin_y + ($root_y - $pin_y) * $fraction}]
        set name clock_${clock_name}_trunk_[llength $::tree_buffers]
        set load [lindex [add_driver $name sg13g2_buf_16 $x $y [list $load]] 0]
    }
    set name clock_${clock_name}_pin
    add_driver $name sg13g2_buf_16 $pin_x $pin_y [list $load]
    set pin_buffer [lindex $::tree_buffers end]
    [$pin_buffer findITerm A] connect $root_net
    lappend summary [format "%s: %d registers (%d behind %d clock gates), %d SRAMs, %d levels, trunk of %.0f um with %d repeaters" \
        $clock_name [expr {[llength $registers] + $gated}] $gated [llength $gates] [dict size $srams] $level $length $repeaters]
}

# Buffer sizes
# Every buffer starts small and steps up one size at a time until the timer,
# on the flow's placement parasitics, gives an output slew within the aim at
# every corner: leaves and SRAM buffers for the clock pins' limit, the rest
# to keep the stages even. Changing a size changes its driver's load, so the
# steps repeat until nothing changes.
set_propagated_clock [all_clocks]

proc slew_aim {name} {
    if {[string match clock_leaf_* $name]} {
        return $::leaf_slew
    } elseif {[string match clock_sram_* $name]} {
        return $::sram_slew
    }
    return $::inner_slew
}

set ::leaf_slew $leaf_slew
set ::sram_slew $sram_slew
set ::inner_slew $inner_slew
set sizing_passes 10
for {set pass 1} {$pass <= $sizing_passes} {incr pass} {
    estimate_parasitics -placement
    set resized 0
    foreach inst $::tree_buffers {
        set name [$inst getName]
        set index [lsearch $buffer_sizes [[$inst getMaster] getName]]
        if {[string match clock_stage_* $name] || $index == [llength $buffer_sizes] - 1} {
            continue
        }
        if {[get_property [get_pins $name/X] slew_max] > [slew_aim $name]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index + 1}]]]
            incr resized
        }
    }
    puts "Clock tree: sizing pass $pass, $resized buffers up one size"
    if {!$resized} {
        break
    }
}

# The loop ends on the cap only if the last pass still resized something.
# The tree is then timed once more, and any buffer still over its aim below
# buf_16 stops the step.
if {$pass > $sizing_passes} {
    estimate_parasitics -placement
    set short {}
    foreach inst $::tree_buffers {
        set name [$inst getName]
        if {![string match clock_stage_* $name] && [[$inst getMaster] getName] ne [lindex $buffer_sizes end]
            && [get_property [get_pins $name/X] slew_max] > [slew_aim $name]} {
            lappend short $name
        }
    }
    if {[llength $short]} {
        utl::error FLW 984 "Clock tree sizing stopped after $sizing_passes passes with [llength $short] buffers over their slew aim: [join [lrange $short 0 9] {, }]"
    }
}

set sizes [dict create]
foreach inst $::tree_buffers {
    dict incr sizes [[$inst getMaster] getName]
}
foreach line $summary {
    puts "Clock tree: $line"
}
puts "Clock tree: [dict size $::egress_registers] egress registers on leaves of $::egress_leaf or more"
puts "Clock tree: [llength $::tree_buffers] buffers ([join [lmap {size count} $sizes {format "%s %d" $size $count}] {, }]), $clone_count clock gate copies, $sram_buffers SRAM buffers"
