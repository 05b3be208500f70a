# Clock trees of the compact derivative, built within the bands between macro rows

# The inner macro rows (N2 and S2) split the core into bands that a wire can
# leave only through a street or past a row's east end. Each clock gets a
# subtree per band, clustered within that band only, all of the same depth,
# and a top buffer in the band with the most sinks joins the band roots. A
# band root of another band stands at the mouth of the street nearest the top
# buffer, on its own side of the row, so the one net that crosses a row runs
# up the street. Leaves, clock gate copies, buffer sizes and the egress
# leaves are as in revision A's tree (flow/clock_tree.tcl), which stays as
# released. Each SRAM buffer hangs on the level above the band's level-4
# buffers, and its lead is then trimmed with a stage of its own.
set fanout 8
set gate_leaves 2
set leaf_span 120.0
set gate_span 150.0
set sram_level 4
set leaf_slew 0.150
set sram_slew 0.080
set inner_slew 0.120
set trunk_step 2000.0
set mouth_offset 14.0
set lead_window {0.60 0.70}
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set ::block [ord::get_db_block]
set block $::block
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set dbu $::dbu

# Macros, their halos and their rows
set ::keepouts {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_box [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        lappend macro_boxes $macro_box
        lassign $macro_box x0 y0 x1 y1
        lappend ::keepouts [list [expr {$x0 - 12}] [expr {$y0 - 12}] [expr {$x1 + 12}] [expr {$y1 + 12}]]
    }
}
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set ::core_box [list [expr {[$core xMin] / $dbu + 5}] [expr {$core_y0 + 5}] \
    [expr {[$core xMax] / $dbu - 5}] [expr {$core_y1 - 5}]]

# Rows are macros whose spans overlap in y. A row that touches neither the
# core's top nor its bottom is a wall between two bands.
set rows {}
foreach macro_box [lsort -real -index 1 $macro_boxes] {
    lassign $macro_box x0 y0 x1 y1
    if {[llength $rows] && $y0 < [lindex $rows end 1]} {
        set row [lindex $rows end]
        lset rows end [list [expr {min([lindex $row 0], $y0)}] [expr {max([lindex $row 1], $y1)}] \
            [concat [lindex $row 2] [list $macro_box]]]
    } else {
        lappend rows [list $y0 $y1 [list $macro_box]]
    }
}
set ::walls {}
foreach row $rows {
    lassign $row y0 y1 boxes
    if {$y0 - $core_y0 < 1.0 || $core_y1 - $y1 < 1.0} {
        continue
    }
    set streets {}
    set boxes [lsort -real -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set west [lindex $boxes [expr {$i - 1}] 2]
        set east [lindex $boxes $i 0]
        lappend streets [expr {($west + $east) / 2.0}]
    }
    lappend ::walls [list $y0 $y1 [expr {($y0 + $y1) / 2.0}] $streets]
}
set ::walls [lsort -real -index 2 $::walls]
foreach wall $::walls {
    puts [format "Band tree: wall from %.2f to %.2f um, streets at x = %s um" \
        [lindex $wall 0] [lindex $wall 1] [join [lmap x [lindex $wall 3] {format %.2f $x}] {, }]]
}

# Band of a point, counted from the south: a point beside a row, in a street
# or in the strip east of it, joins the band on its side of the row's centre.
proc band_of {y} {
    set band 0
    foreach wall $::walls {
        if {$y > [lindex $wall 2]} {
            incr band
        }
    }
    return $band
}

source [file join [file dirname [info script]] tree_common.tcl]

# Levels a band needs from level 2 to one root, with the SRAM buffers joining
# at sram_level, at most 'fanout' sinks a driver
proc levels_needed {count srams fanout sram_level} {
    set level 2
    while {1} {
        if {$level == $sram_level} {
            incr count $srams
        }
        incr level
        set count [expr {int(ceil($count / double($fanout)))}]
        if {$count <= 1 && $level > $sram_level} {
            return $level
        }
    }
}

set ::tree_buffers {}
set clone_count 0
set sram_buffers 0
set summary {}
set ::band_roots {}
set ::sram_branches {}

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
            utl::error FLW 990 "$clock_name drives [$inst getName] ([$master getName]), which is neither register, clock gate nor SRAM."
        }
    }

    # Levels 1 and 2 under the clock gates: leaves of up to eight registers,
    # and one copy of the gate for every group of up to four leaves
    set level2 {}
    set gated 0
    foreach gate $gates {
        set gate_net [[$gate findITerm GCLK] getNet]
        set gate_registers {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isInputSignal]} {
                if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
                    utl::error FLW 991 "Clock gate [$gate getName] drives [[$iterm getInst] getName], which is not a register."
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
        # A gate copy serves leaves of one band only.
        set leaves_by_band [dict create]
        foreach leaf $leaves {
            dict lappend leaves_by_band [band_of [lindex $leaf 2]] $leaf
        }
        set copy 0
        foreach band [lsort -integer [dict keys $leaves_by_band]] {
            foreach group [cluster [dict get $leaves_by_band $band] $gate_leaves $gate_span] {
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
    }

    # Levels 1 and 2 of the free registers, band by band
    set registers_by_band [dict create]
    foreach point $registers {
        dict lappend registers_by_band [band_of [lindex $point 2]] $point
    }
    dict for {band band_registers} $registers_by_band {
        set leaves {}
        foreach group [cluster $band_registers $fanout $leaf_span] {
            set name clock_leaf_[llength $::tree_buffers]
            lappend leaves [add_driver $name [leaf_master $group] {*}[mean_place $group] [lmap point $group {lindex $point 0}]]
        }
        foreach group [cluster $leaves $gate_leaves $gate_span] {
            set name clock_stage_[llength $::tree_buffers]
            lappend level2 [add_driver $name sg13g2_buf_1 {*}[mean_place $group] [lmap point $group {lindex $point 0}]]
        }
    }

    # SRAM clock pins, one buffer at each macro's pins, in the band its pins face
    set sram_points [dict create]
    dict for {macro iterms} $srams {
        lassign [mean_place [lmap iterm $iterms {list $iterm {*}[centre $iterm]}]] x y
        set box [[$block findInst $macro] getBBox]
        set y [expr {abs($y - [$box yMin] / $dbu) < abs($y - [$box yMax] / $dbu) ? [$box yMin] / $dbu - 14 : [$box yMax] / $dbu + 14}]
        set name clock_sram_[llength $::tree_buffers]
        set point [add_driver $name sg13g2_buf_16 $x $y $iterms]
        dict lappend sram_points [band_of $y] $point
        lappend ::sram_branches [list $clock_name $macro [lindex $::tree_buffers end]]
        incr sram_buffers
    }

    # Every band's subtree gets the depth of the deepest one.
    set level2_by_band [dict create]
    foreach point $level2 {
        dict lappend level2_by_band [band_of [lindex $point 2]] $point
    }
    set bands [lsort -integer -unique [concat [dict keys $level2_by_band] [dict keys $sram_points]]]

    # Joined clocks
    # A clock named in ACM_BAND_TREE_JOINED_CLOCKS is built as one band, the
    # one with the most level-2 sinks, and the pin buffer drives its root.
    # A band of a few sinks otherwise reaches its root through stages of one
    # load, which arrive early (clk_mw's twelve registers above mw0's
    # descriptor SRAM by 0.33 ns), and the top buffer adds a stage to every
    # sink. Sinks across a row are then reached through a street by the
    # level-3 net that clusters them.
    set joined [expr {[info exists ::env(ACM_BAND_TREE_JOINED_CLOCKS)] && $clock_name in $::env(ACM_BAND_TREE_JOINED_CLOCKS)}]
    if {$joined} {
        set counts [lmap band $bands {expr {[dict exists $level2_by_band $band] ? [llength [dict get $level2_by_band $band]] : 0}}]
        set main [lindex $bands [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]]
        puts [format "Band tree: %s joined into band %d, level-2 sinks of bands %s: %s" \
            $clock_name $main [join $bands /] [join $counts /]]
        set level2_by_band [dict create $main $level2]
        set sram_points [dict create $main [concat {*}[dict values $sram_points]]]
        set bands [list $main]
    }
    set root_level [expr {$sram_level + 1}]
    foreach band $bands {
        set count [expr {[dict exists $level2_by_band $band] ? [llength [dict get $level2_by_band $band]] : 0}]
        set srams_here [expr {[dict exists $sram_points $band] ? [llength [dict get $sram_points $band]] : 0}]
        set root_level [expr {max($root_level, [levels_needed $count $srams_here $fanout $sram_level])}]
    }

    # Levels above level 2, band by band, each cluster within its band. The
    # deepest band clusters eight at a time. A smaller band takes at each
    # level the smallest cluster size that still reaches one root at
    # root_level, so its stages stay about as loaded as the deepest band's.
    set roots [dict create]
    set sink_count [dict create]
    foreach band $bands {
        set sinks [expr {[dict exists $level2_by_band $band] ? [dict get $level2_by_band $band] : {}}]
        dict set sink_count $band [llength $sinks]
        set srams_here [expr {[dict exists $sram_points $band] ? [llength [dict get $sram_points $band]] : 0}]
        set greedy [expr {[levels_needed [llength $sinks] $srams_here $fanout $sram_level] == $root_level}]
        for {set level 3} {$level <= $root_level} {incr level} {
            if {$level - 1 == $sram_level && [dict exists $sram_points $band]} {
                set sinks [concat $sinks [dict get $sram_points $band]]
            }
            set remaining [expr {$root_level - $level + 1}]
            if {$greedy} {
                set size $fanout
            } else {
                set size [expr {min($fanout, max(1, int(ceil(pow([llength $sinks], 1.0 / $remaining) - 1e-9))))}]
            }
            set parents {}
            foreach group [cluster $sinks $size] {
                set name clock_${clock_name}_band${band}_level${level}_[llength $::tree_buffers]
                lappend parents [add_driver $name sg13g2_buf_4 {*}[mean_place $group] [lmap point $group {lindex $point 0}]]
            }
            set sinks $parents
        }
        if {[llength $sinks] != 1} {
            utl::error FLW 992 "Band $band of $clock_name ends with [llength $sinks] roots at level $root_level."
        }
        dict set roots $band [lindex $sinks 0]
    }

    # Top buffer in the band with the most sinks. Every other band's root
    # moves to the mouth of the street nearest the top band's root, on its own
    # side of the wall, so the net that joins them runs up that street.
    set top_band [lindex $bands 0]
    foreach band $bands {
        if {[dict get $sink_count $band] > [dict get $sink_count $top_band]} {
            set top_band $band
        }
    }
    set top_x [lindex [dict get $roots $top_band] 1]
    set children {}
    foreach band $bands {
        set root [dict get $roots $band]
        set root_inst [[lindex $root 0] getInst]
        if {$band != $top_band} {
            if {abs($band - $top_band) != 1} {
                utl::error FLW 993 "$clock_name has sinks in band $band, two walls from its top band $top_band."
            }
            set wall [lindex $::walls [expr {min($band, $top_band)}]]
            set street ""
            foreach x [lindex $wall 3] {
                if {$street eq "" || abs($x - $top_x) < abs($street - $top_x)} {
                    set street $x
                }
            }
            if {$band > $top_band} {
                set mouth_y [expr {[lindex $wall 1] + $mouth_offset}]
            } else {
                set mouth_y [expr {[lindex $wall 0] - $mouth_offset}]
            }
            place_inst $root_inst $street $mouth_y
            set root [list [lindex $root 0] {*}[centre [lindex $root 0]]]
            puts [format "Band tree: %s band %d root %s at the street mouth (%.1f, %.1f)" \
                $clock_name $band [$root_inst getName] {*}[lrange $root 1 2]]
        }
        lappend ::band_roots $root_inst
        lappend children $root
    }
    if {$joined} {
        set level $root_level
        set root [lindex $children 0]
    } else {
        set level [expr {$root_level + 1}]
        set name clock_${clock_name}_top_[llength $::tree_buffers]
        set root [add_driver $name sg13g2_buf_16 {*}[mean_place $children] [lmap point $children {lindex $point 0}]]
    }

    # Trunk from the clock pin to the top buffer: a buffer at the pin, and
    # repeaters along the way where the top buffer is far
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
    lappend summary [format "%s: %d registers (%d behind %d clock gates), %d SRAMs, bands %s with %s level-2 sinks, top in band %d, %d levels, trunk of %.0f um with %d repeaters" \
        $clock_name [expr {[llength $registers] + $gated}] $gated [llength $gates] [dict size $srams] \
        [join $bands /] [join [lmap band $bands {dict get $sink_count $band}] /] $top_band $level $length $repeaters]
}

# Buffer sizes
# Every buffer starts small and steps up one size at a time until its output
# slew, on the flow's placement parasitics, is within the aim at every
# corner, as in revision A's tree.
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
proc size_buffers {buffer_sizes passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set resized 0
        foreach inst $::tree_buffers {
            set name [$inst getName]
            set index [lsearch $buffer_sizes [[$inst getMaster] getName]]
            if {[string match clock_stage_* $name] || [string match clock_trim_* $name] || $index == [llength $buffer_sizes] - 1} {
                continue
            }
            if {[get_property [get_pins $name/X] slew_max] > [slew_aim $name]} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index + 1}]]]
                incr resized
            }
        }
        puts "Band tree: sizing pass $pass, $resized buffers up one size"
        if {!$resized} {
            return
        }
    }
    estimate_parasitics -placement
    set short {}
    foreach inst $::tree_buffers {
        set name [$inst getName]
        if {![string match clock_stage_* $name] && ![string match clock_trim_* $name]
            && [[$inst getMaster] getName] ne [lindex $buffer_sizes end]
            && [get_property [get_pins $name/X] slew_max] > [slew_aim $name]} {
            lappend short $name
        }
    }
    if {[llength $short]} {
        utl::error FLW 994 "Band tree sizing stopped after $passes passes with [llength $short] buffers over their slew aim: [join [lrange $short 0 9] {, }]"
    }
}
size_buffers $buffer_sizes 10

# Band roots' arrivals at the slow corner
proc report_band_roots {} {
    set arrivals [dict create]
    foreach inst $::band_roots {
        set pin [get_pins [$inst getName]/A]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend arrivals $clock $arrival
        puts [format "Band tree: band root %s of %s at %.3f ns" [$inst getName] $clock $arrival]
    }
    dict for {clock values} $arrivals {
        puts [format "Band tree: %s band roots agree within %.3f ns" $clock \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}
report_band_roots

# SRAM lead
# Each macro's lead is read against the mean clock arrival of the registers
# that launch into its inputs on the same clock. Where it is above the
# window, a trim buffer goes in front of the SRAM buffer, the size whose lead
# comes nearest the window's middle.
proc register_clock_mean {pins clock_name} {
    set arrivals {}
    foreach pin $pins {
        if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Registers whose outputs reach the macro's inputs through logic alone
proc launching_registers {macro} {
    set pending {}
    foreach iterm [[$::block findInst $macro] getITerms] {
        if {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    set seen [dict create]
    set launch {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    lappend launch [get_pins [$inst getName]/CLK]
                }
            } elseif {![$master isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return $launch
}

# The mean late arrival of every register of a clock. The clock report reads
# each arrival midway between early and late at the slow corner alone, but
# this session holds every corner, so its early arrivals are the fast
# corner's, and late arrivals stand on both sides of the lead instead.
proc clock_register_mean {clock_name} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
            || $clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc sram_lead {clock_name macro} {
    if {$::lead_reference eq "mean"} {
        set arrival 1e9
        foreach pin [get_pins $macro/*CLK] {
            if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                set arrival [expr {min($arrival, [get_property $pin arrival_max_rise])}]
            }
        }
        return [expr {[dict get $::register_means $clock_name] - $arrival}]
    }
    if {![dict exists $::launch_pins $macro]} {
        dict set ::launch_pins $macro [launching_registers $macro]
    }
    set launch [dict get $::launch_pins $macro]
    set mean [register_clock_mean $launch $clock_name]
    set arrival 1e9
    foreach pin [get_pins $macro/*CLK] {
        if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            set arrival [expr {min($arrival, [get_property $pin arrival_max_rise])}]
        }
    }
    if {$mean eq ""} {
        return ""
    }
    return [expr {$mean - $arrival}]
}

# Lead reference
# By default a lead is read against the registers that launch into the
# macro's inputs, on late arrivals, as release 1.5's tree was built. A
# variant may read it against the mean of all the clock's registers instead
# (ACM_SRAM_LEAD_REFERENCE=mean), as the clock report judges the window: on
# the long-haul derivative the first reading trimmed three E-band buffers to
# 0.61 to 0.62 ns over their launching registers, which left them at 0.54 to
# 0.55 ns over the mean. The trim buffers change no register's arrival, so
# the means are read once.
set ::lead_reference launch
if {[info exists ::env(ACM_SRAM_LEAD_REFERENCE)] && $::env(ACM_SRAM_LEAD_REFERENCE) ne ""} {
    set ::lead_reference $::env(ACM_SRAM_LEAD_REFERENCE)
}
if {$::lead_reference ni {launch mean}} {
    utl::error FLW 996 "ACM_SRAM_LEAD_REFERENCE is $::lead_reference, expected launch or mean."
}
# The window's ends, ACM_SRAM_LEAD_WINDOW where the variant sets them. Read
# on late arrivals at both ends, a lead carries the late derate of the
# constraints, so the variant may give the window in those terms.
if {[info exists ::env(ACM_SRAM_LEAD_WINDOW)] && $::env(ACM_SRAM_LEAD_WINDOW) ne ""} {
    set lead_window $::env(ACM_SRAM_LEAD_WINDOW)
}
set ::register_means [dict create]
if {$::lead_reference eq "mean"} {
    estimate_parasitics -placement
    foreach clock [all_clocks] {
        dict set ::register_means [get_name $clock] [clock_register_mean [get_name $clock]]
    }
}

set ::launch_pins [dict create]
set trims 0
set aim [expr {([lindex $lead_window 0] + [lindex $lead_window 1]) / 2.0}]
foreach branch $::sram_branches {
    lassign $branch clock_name macro buffer
    estimate_parasitics -placement
    set lead [sram_lead $clock_name $macro]
    if {$lead eq ""} {
        utl::error FLW 995 "No register launches into $macro on $clock_name."
    }
    set before $lead
    if {$lead > [lindex $lead_window 1]} {
        set input [$buffer findITerm A]
        set net [$input getNet]
        lassign [centre $input] x y
        set name clock_trim_[llength $::tree_buffers]
        add_driver $name sg13g2_buf_1 [expr {$x - 4}] $y [list $input]
        set trim [lindex $::tree_buffers end]
        [$trim findITerm A] connect $net
        set best {}
        foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
            $trim swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set trial [sram_lead $clock_name $macro]
            if {$best eq "" || abs($trial - $aim) < abs([lindex $best 1] - $aim)} {
                set best [list $master $trial]
            }
        }
        $trim swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set lead [lindex $best 1]
        incr trims
    }
    puts [format "Band tree: %s on %s leads %s by %.3f ns, %.3f after trim" $macro $clock_name \
        [expr {$::lead_reference eq "mean" ? "the mean of its clock's registers" : "its launching registers"}] $before $lead]
}
estimate_parasitics -placement
report_band_roots

set sizes [dict create]
foreach inst $::tree_buffers {
    dict incr sizes [[$inst getMaster] getName]
}
foreach line $summary {
    puts "Band tree: $line"
}
puts "Band tree: [dict size $::egress_registers] egress registers on leaves of $::egress_leaf or more"
puts "Band tree: [llength $::tree_buffers] buffers ([join [lmap {size count} $sizes {format "%s %d" $size $count}] {, }]), $clone_count clock gate copies, $sram_buffers SRAM buffers, $trims trim buffers"
