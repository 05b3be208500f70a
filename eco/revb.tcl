# Revision B of cliffrose_acm, an ECO on revision A's routed database

foreach name {ACM_START_ODB ACM_START_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1101 "$name is not set. Run the ECO through eco/eco.mk."
    }
}
set eco_dir [file dirname [file normalize [info script]]]
set root [file dirname $eco_dir]

# Start database, Liberty of every corner and sign-off's parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACM_START_ODB)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set spef_files {slow slow_1p08V_125C.spef typ typ_1p20V_25C.spef fast fast_1p32V_m40C.spef}
foreach {corner file} $spef_files {
    read_spef -corner $corner [file join $::env(ACM_START_PARASITICS) $file]
}

# Revision B constraints, with scan_en and test_mode free as in the flow.
# The SDC is read after the parasitics, so that each port budget counts from
# the register nearest the extracted mean clock arrival.
set ::clock_tree_built 1
set ::scan_controls_free 1
read_sdc [file join $eco_dir func.sdc]
unset ::scan_controls_free
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock network
# Every cell of the tree and clock gate, and every net they drive, is set
# dont_touch, so that repair can neither remove, resize nor rebuffer them.
# The start database need not carry the flow's own flags.
set clock_cells [dict create]
set clock_nets [dict create]
set pending [list [$block findNet clk_core] [$block findNet clk_mw]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match sg13g2_slgcp_* [$master getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
dict for {name net} $clock_nets {
    $net setDoNotTouch 1
}
dict for {name place} $clock_cells {
    [$block findInst $name] setDoNotTouch 1
}
puts "Clock network: [dict size $clock_cells] cells and [dict size $clock_nets] nets set dont_touch"

# Start state of every cell and signal net, fill left out
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}

# Egress pins
# The revision B pin order file places the egress over the east half of the
# east column, by the same rules as the flow's pin script, which knows only
# revision A's stretches. Every other pin stays where revision A put it.
source [file join $root flow bands.tcl]
set plan [floorplan_bands $block]
lassign [dict get $plan east_column] column_x0 column_x1
set stretch_start [expr {($column_x0 + $column_x1) / 2}]
set stretch_end $column_x1
set die_y1 [expr {[[$block getDieArea] yMax] / $dbu}]

set pin_order [file join $eco_dir cliffrose_acm_revb.pins]
set egress_pins {}
set section ""
set file [open $pin_order]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^\[(\w+)\s+(\w+)\]$} $line -> edge stretch]} {
        set section "$edge $stretch"
        continue
    }
    if {$section ne "north east_column_east"} {
        continue
    }
    if {![regexp {^(\w+)(?:\[(\d+):(\d+)\])?$} $line -> name high low]} {
        utl::error FLW 1102 "$pin_order: cannot read '$line'."
    }
    if {$high eq ""} {
        lappend egress_pins $name
    } else {
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend egress_pins "$name\[$bit\]"
        }
    }
}
close $file
set egress_ports [lsort [lmap bterm [$block getBTerms] {
    expr {[string match m_axis_* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[lsort $egress_pins] ne $egress_ports} {
    utl::error FLW 1103 "$pin_order: the north east_column_east section does not list exactly the m_axis_* pins."
}


# Egress registers and their buffers
# Each output is traced back through its port buffer and hold delay cells to
# its register. The input m_axis_tready has no register, only its port buffer.
proc repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set egress_cells [dict create]
foreach name $egress_pins {
    set net [[$block findBTerm $name] getNet]
    if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            # An antenna diode on the input net stays where it is.
            if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            if {![repeater [$iterm getInst]]} {
                utl::error FLW 1105 "$name reaches [[$iterm getInst] getName] without a port buffer."
            }
            dict set egress_cells [[$iterm getInst] getName] [list $name 0]
        }
        continue
    }
    set depth 0
    set inst [driver $net]
    while {$inst ne "NULL" && [repeater $inst]} {
        dict set egress_cells [$inst getName] [list $name $depth]
        incr depth
        set inst [driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        utl::error FLW 1106 "$name is not driven from a register through buffers."
    }
    dict set egress_cells [$inst getName] [list $name register]
}

# Antenna diodes on the moved nets
# A diode stays where the start's route needed it, so on a net whose pin or
# cells move it would hold the new route to the old place: in run
# revb-closure3 the diode of m_axis_tready stood 880 um from the pin's new
# place. Every diode on the net of an egress pin, or on a signal net of a cell
# that moves below, is taken off; the antenna rounds after routing put a diode
# where the new route needs one. Clock nets keep theirs, since the tree is not
# changed.
set moved_nets [dict create]
foreach name $egress_pins {
    dict set moved_nets [[[$block findBTerm $name] getNet] getName] 1
}
dict for {name target} $egress_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
            && ![dict exists $clock_nets [$net getName]]} {
            dict set moved_nets [$net getName] 1
        }
    }
}
set diodes {}
foreach net_name [dict keys $moved_nets] {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]] && [$inst getName] ni $diodes} {
            lappend diodes [$inst getName]
        }
    }
}
foreach name $diodes {
    odb::dbInst_destroy [$block findInst $name]
}
puts "Diodes: [llength $diodes] taken off [dict size $moved_nets] moved nets: [lsort $diodes]"
# repair_antennas names a new diode ANTENNA_ and the count of diodes in the
# block, so with a diode taken off its first new name is one still in use,
# and it stopped with signal 11 (run revb-diode, first two tries). The
# highest-numbered diodes therefore take the freed names, which keeps the
# names 1 to the count in use.
set numbered [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} {
        dict set numbered $index $inst
    }
}
set renamed {}
foreach name [lsort -dictionary $diodes] {
    if {![regexp {^ANTENNA_(\d+)$} $name -> freed]} {
        continue
    }
    set highest [lindex [lsort -integer [dict keys $numbered]] end]
    if {$highest eq "" || $highest < $freed} {
        continue
    }
    set inst [dict get $numbered $highest]
    dict unset numbered $highest
    if {![$inst rename $name]} {
        utl::error FLW 1110 "Diode [$inst getName] cannot take the name $name."
    }
    dict set numbered $freed $inst
    lappend renamed "ANTENNA_$highest to $name"
}
puts "Diodes renamed: [expr {[llength $renamed] ? [join $renamed {, }] : {none}}]"

# Incremental global routing starts after the diodes are gone: with a diode
# taken off inside the incremental session, repair_antennas stopped after
# routing with signal 11 in dbInst::getBBox (run revb-diode, first try).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Egress pins placed on the north edge
set count [llength $egress_pins]
set first [expr {$stretch_start + 5.0}]
set pitch [expr {($stretch_end - $stretch_start - 10.0) / ($count - 1)}]
if {$pitch < 2 * 0.48} {
    utl::error FLW 1104 "The north edge's east_column_east stretch is too short for $count pins."
}
set pin_x [dict create]
for {set index 0} {$index < $count} {incr index} {
    set name [lindex $egress_pins $index]
    set along [expr {round(($first + $index * $pitch) / 0.48) * 0.48}]
    set layer [lindex {Metal2 Metal4} [expr {$index % 2}]]
    set width [expr {2 * [[[ord::get_db_tech] findLayer $layer] getWidth] / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $along $die_y1] \
        -pin_size [list $width 1.0] -force_to_die_boundary
    dict set pin_x $name $along
}
puts [format "Pins: %d on the north edge, east_column_east stretch, every %.2f um" $count $pitch]

# Targets below the pins
# Port buffers go in the top row under their pin, delay cells two rows lower
# and registers five rows lower. The legalizer spreads each group from there.
set row_height [dict get $plan row_height]
set top_row [expr {[[$block getCoreArea] yMax] / $dbu - $row_height}]
dict for {name target} $egress_cells {
    lassign $target pin depth
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / $dbu}]
    set rows [expr {$depth eq "register" ? 5 : ($depth == 0 ? 0 : 2)}]
    set x [expr {[dict get $pin_x $pin] - $width / 2}]
    set y [expr {$top_row - $rows * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
puts "Egress: [dict size $egress_cells] registers and buffers moved under their pins"

# Legalization of the moved cells alone
proc lock_unchanged {free} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name] || [dict exists $free $name]} {
            continue
        }
        if {[[$inst getMaster] getName] eq [lindex [dict get $::start $name] 0]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start $name]} {
            $inst setPlacementStatus [lindex [dict get $::start $name] 2]
        } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

lock_unchanged $egress_cells
detailed_placement
unlock
dict for {name target} $egress_cells {
    [$block findInst $name] setPlacementStatus PLACED
}

# Parasitics
# A net keeps sign-off's extraction while its pins and their cells' places are
# those of the start, whatever the cells' sizes. Every other net (moved, split
# by a buffer or new) gets the placement estimate. read_spef drops every net of
# its corner that the file leaves out, so for each corner the extraction is
# written out again with those nets' sections taken from the estimate, in the
# extraction's units. The repairer estimates each net that it changes, also
# one whose driver was only resized, so the files are written and read again
# after each round of repair.
proc spef_units {path} {
    set scale {FF 1e-3 PF 1.0 OHM 1.0 KOHM 1e3}
    set file [open $path]
    while {[gets $file line] >= 0 && ![string match {\*D_NET *} $line]} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set capacitance [expr {$value * [dict get $scale $unit]}]
        }
        if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set resistance [expr {$value * [dict get $scale $unit]}]
        }
    }
    close $file
    return [list $capacitance $resistance]
}

proc merge_spef {extracted estimated kept merged scale} {
    lassign [spef_units $extracted] capacitance resistance
    lassign [spef_units $estimated] estimated_capacitance estimated_resistance
    lassign $scale capacitance_scale resistance_scale
    set factors [dict create CAP [expr {$capacitance_scale * $estimated_capacitance / $capacitance}] \
        RES [expr {$resistance_scale * $estimated_resistance / $resistance}]]
    set out [open $merged w]

    set in [open $extracted]
    set names [dict create]
    set section ""
    set keep 1
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(NAME_MAP|PORTS)} $line -> section]} {
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
            set section D_NET
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            set keep [dict exists $kept [string map {\\ {}} $net]]
        }
        if {$keep} {
            puts $out $line
        } elseif {[string trim $line] eq "*END"} {
            set keep 1
        }
    }
    close $in

    set in [open $estimated]
    set keep 0
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
            set keep [expr {![dict exists $kept [string map {\\ {}} $net]]}]
            set line "*D_NET $net [expr {$total * [dict get $factors CAP]}]"
        } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
        } elseif {$section in {CAP RES} && [regexp {^([0-9]+ .*\S)\s+(\S+)\s*$} $line -> head value]} {
            set line "$head [expr {$value * [dict get $factors $section]}]"
        }
        if {$keep} {
            puts $out $line
        }
    }
    close $in
    close $out
}

# Margin on the estimated nets
# Sign-off's extraction of run revb-closure3, against the estimates that its
# ECO had spliced in, on the 205 changed nets of 40 fF or more: capacitance
# 1.02 times the estimate at the median and 1.25 at the 90th percentile,
# resistance 1.51 and 1.96 (slow and typical corners alike). The estimate of
# the net from _39017_ to u_egress.m_axis_tuser[1] read 122 fF for 162 fF,
# which on its o21ai_1 driver made 0.42 ns of the 0.6 ns between the ECO's
# +0.18 ns and sign-off's -0.417 ns. Setup repair therefore reads each
# estimated net at the 90th percentile, capacitance times 1.25 and
# resistance times 2; hold repair reads the plain estimate, since a longer net
# only helps hold. Nets that keep sign-off's extraction are not scaled, so a
# path that the ECO does not touch keeps revision A's figure.
set setup_scale {1.25 2.0}
set hold_scale {1.0 1.0}

proc read_parasitics {{scale {1.25 2.0}}} {
    set block [ord::get_db_block]
    set kept [dict create]
    set ::kept_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || ![dict exists $::start_nets $name]
            || [dict get $::start_nets $name] ne [net_pins $net]} {
            continue
        }
        set moved [string match m_axis_* $name]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getLocation] ne [lindex [dict get $::start [$inst getName]] 1]} {
                set moved 1
                break
            }
        }
        if {!$moved} {
            dict set kept [string map {\\ {}} $name] 1
            lappend ::kept_nets $net
        }
    }

    set scratch [file join $::env(OBJECTS_DIR) parasitics]
    file mkdir $scratch
    estimate_parasitics -placement -spef_file [file join $scratch estimate.spef]
    foreach {corner file} $::spef_files {
        merge_spef [file join $::env(ACM_START_PARASITICS) $file] [file join $scratch estimate_$corner.spef] \
            $kept [file join $scratch $file] $scale
        read_spef -corner $corner [file join $scratch $file]
    }
    puts "Parasitics: [dict size $kept] nets extracted, the rest estimated, capacitance and resistance times $scale"
}

# The moved nets are routed again before repair, which builds its buffer
# trees from the global routes: with the old routes, which reached only some
# of a moved net's pins, it stopped with RSZ-0074 (net21017 of a fanout
# buffer of the egress, run work-2f70ff5, where the egress registers moved
# up to 650 um from their revision A pins).
global_route -end_incremental
global_route -start_incremental

# Antenna diodes off their nets for the repair
# The resizer counts a diode's pin in its net's fanout, and sign-off does not.
# With the diodes on, repair tried to buffer u_eb0_head.g_ring[1]'s clock gate
# enable (7 loads and 4 diodes) and stopped with RSZ-3006 on rc-6's base.
# They come off before the parasitics are read and go back before
# legalization, and net_pins leaves them out. Diodes on dont_touch nets stay,
# because repair leaves those nets alone.
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
        continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
            lappend diodes $iterm $net
            $iterm disconnect
        }
    }
    $inst setDoNotTouch $held
}
puts "Antenna diodes off their nets: [expr {[llength $diodes] / 2}]"

read_parasitics $setup_scale
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair against the revision B budgets
# Setup is repaired to 0.1 ns on top of the scaled estimates, the margin that
# the flow's own ECO rounds keep.
# No buffer is removed, since global routing stops with GRT-0703 when it joins
# the routes of a removed buffer's nets as read from the routed database.
for {set round 1} {$round <= 3} {incr round} {
    repair_design
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
    read_parasitics $setup_scale
    report_worst_slack -max -digits 3
}
# Hold is repaired only on nets that the ECO changed. In run revb-diode, hold
# repair at its 0.05 ns margin, above revision A's own +0.041 ns, put five
# delay cells on revision A paths that the ECO had not touched (mw0_data[15]
# and [20], which lost 0.67 ns of setup, scan_in[7], reg_rdata[25] and
# u_eb1_head.g_ring[5].entry[1]). Every net that keeps sign-off's extraction
# is therefore set dont_touch for hold repair, which buffers no such net, and
# freed again after it; the margin stays 0.05 ns on the changed nets.
read_parasitics $hold_scale
set held 0
set held_nets {}
foreach net $::kept_nets {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
        incr held
    }
}
puts "Hold repair: $held nets that keep sign-off's extraction set dont_touch"
repair_timing -hold -hold_margin 0.05 -repair_tns 100
foreach net $held_nets {
    $net setDoNotTouch 0
}
read_parasitics $hold_scale
report_worst_slack -min -digits 3
read_parasitics $setup_scale
report_worst_slack -max -digits 3

foreach {iterm net} $diodes {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
}

# Legalization of new and resized cells
lock_unchanged $egress_cells
detailed_placement
unlock
check_placement -verbose
global_connect

# What changed
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
    } else {
        lassign [dict get $start $name] master location
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        } elseif {[$inst getLocation] ne $location} {
            incr moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $egress_pins {
    dict set touched $name [[$block findBTerm $name] getNet]
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
set removed [llength [lmap name [dict keys $start] {
    expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]]
puts "Changes: $added cells added, $resized resized, $moved moved and $removed removed, of [dict size $start]"

dict for {name place} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
        utl::error FLW 1107 "Clock tree cell $name was changed."
    }
}

# Incremental routing
# Every net whose pins changed, or whose cells were added, moved or resized,
# loses its wires and is routed again, clock leaves of the moved registers
# included.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Routing: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_revb.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas
# Rerouted nets can break the antenna rules again. Diodes go into free sites
# with every other cell locked, and the router joins them. The clock nets are
# released first, since the moved registers' leaves may need a diode too.
dict for {name net} $clock_nets {
    $net setDoNotTouch 0
}

# Diodes on the gate pin's track
# For a Metal2 violation repair_antennas stacks each diode above or below the
# gate's cell, at its left edge. On a wide cell such as a scan flop that edge
# shares no Metal2 track with the pin, so the router joins the diode through
# Metal3 and it does nothing for the Metal2 ratio (net6310 in the build of
# 376f7a3 kept 307.84 through five diodes). Each new diode is moved, where
# sites are free within three rows, so that its access point lies on the gate
# pin's access track.
proc align_diodes {known} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        dict lappend rows [lindex [$row getOrigin] 1] $row
    }
    set offset ""
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        if {![dict exists $known [$inst getName]]} {
            lappend diodes $inst
        } elseif {$offset eq "" && [$inst getOrient] in {R0 MX}} {
            set access [[$inst findITerm A] getPrefAccessPoints]
            if {[llength $access]} {
                set offset [lindex [[lindex $access 0] getPoint] 0]
            }
        }
    }
    set moved 0
    foreach diode $diodes {
        set box [$diode getBBox]
        set net [[$diode findITerm A] getNet]
        if {$offset eq "" || $net eq "NULL"} {
            continue
        }

        # Gate the diode was stacked on
        set gate ""
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getBBox]
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
                && [$cell xMin] == [$box xMin]
                && ($gate eq "" || abs([$cell yMin] - [$box yMin]) < abs([[[$gate getInst] getBBox] yMin] - [$box yMin]))} {
                set gate $iterm
            }
        }
        if {$gate eq "" || ![llength [$gate getPrefAccessPoints]]} {
            continue
        }
        set cell [[$gate getInst] getBBox]
        set access [lindex [[lindex [$gate getPrefAccessPoints] 0] getPoint] 0]
        if {[[$gate getInst] getOrient] in {MY R180}} {
            set track [expr {[$cell xMax] - $access}]
        } else {
            set track [expr {[$cell xMin] + $access}]
        }
        set x [expr {$track - $offset}]
        if {$x == [$box xMin]} {
            continue
        }

        # Nearest free spot in the rows around the gate
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set nearby {}
        foreach inst [$block getInsts] {
            set other [$inst getBBox]
            if {$inst ne $diode && [$other xMax] > $x && [$other xMin] < $x + $width
                && [$other yMax] > [$cell yMin] - 3 * $height && [$other yMin] < [$cell yMin] + 4 * $height} {
                lappend nearby [list [$other yMin] [$other yMax]]
            }
        }
        foreach step {-1 1 -2 2 -3 3} {
            set y [expr {[$cell yMin] + $step * $height}]
            set row ""
            foreach candidate [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
                lassign [$candidate getOrigin] row_x
                set site [[$candidate getSite] getWidth]
                if {($x - $row_x) % $site == 0 && $x >= $row_x
                    && $x + $width <= $row_x + [$candidate getSiteCount] * $site} {
                    set row $candidate
                }
            }
            if {$row eq ""} {
                continue
            }
            set free 1
            foreach span $nearby {
                if {[lindex $span 1] > $y && [lindex $span 0] < $y + $height} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set status [$diode getPlacementStatus]
                $diode setPlacementStatus PLACED
                $diode setOrient [$row getOrient]
                $diode setLocation $x $y
                $diode setPlacementStatus $status
                incr moved
                break
            }
        }
    }
    puts "Diodes: $moved of [llength $diodes] new ones put on their gate pin's track"
}

# Up to five rounds, the flow's own count after detailed routing
# (MAX_REPAIR_ANTENNAS_ITER_DRT); with three, the run of db5c9df stopped with
# one violation left (17, 2, 1 and 1 violations, the last on the egress clock
# leaf clknet_4_6__leaf_u_egress.output_clk, Metal2 ratio 282 against 200).
# Each round's report names its nets, and a run that ends with violations
# keeps its database for reading.
set antenna_rounds 5
for {set round 1} {$round <= $antenna_rounds
    && [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_$round.log]} {incr round} {
    set known [dict create]
    foreach inst [$block getInsts] {
        $inst setPlacementStatus LOCKED
        dict set known [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    align_diodes $known
    unlock
    global_connect
    detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
    write_db $::env(OBJECTS_DIR)/6_0_revb_antenna_fail.odb
    utl::error FLW 1109 "Antenna violations remain after $antenna_rounds rounds of repair\
        ($::env(REPORTS_DIR)/drt_antennas.log; database $::env(OBJECTS_DIR)/6_0_revb_antenna_fail.odb)."
}
if {![design_is_routed]} {
    utl::error FLW 1108 "The design has unrouted nets."
}

# Placement before the fill
# align_diodes moves diodes in the database, outside the detailed placer, which
# keeps its own grid from repair_antennas' legalization. In the layout of
# 99e7339 (run rc-9) four diodes were moved, and the check after the fill
# failed with five overlaps (DPL-0033). The same ECO on the same database with
# this check before the fill, which builds its grid from the database, passed
# both checks. It also judges the moved diodes before anything is added.
check_placement -verbose

# Fill
# The flow's own fill, with openings in free tiles (flow/fill.tcl says why):
# rows filled edge to edge kept the latch-up deck of sign-off's extra rules
# (extra 4) running for over 40 minutes in run revb-rerun, where revision A's
# closure database, with this fill, took 520 s.
source [file join $root flow fill.tcl]
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
