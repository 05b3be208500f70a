# Closure round on the routed database, against sign-off's extraction

# Run through the flow's wrapper (make eco): the corners' Liberty, the fitted
# parasitics and the repair margins come from the flow's settings. Inputs are
# the routed database (ACM_ECO_ODB) and sign-off's SPEF of it for each corner
# (ACM_ECO_SPEF_SLOW, ACM_ECO_SPEF_TYP, ACM_ECO_SPEF_FAST). The result is this variant's
# 6_1_fill.odb, from which the flow's finish steps report and stream the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ACM_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ACM_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_extraction {} {
    foreach corner {slow typ fast} {
        set spef $::env(ACM_ECO_SPEF_[string toupper $corner])
        if {![file exists $spef]} {
            utl::error FLW 980 "No SPEF for the $corner corner: $spef"
        }
        read_spef -corner $corner $spef
    }
}
read_extraction

proc slack_summary {label} {
    foreach corner {slow typ fast} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
        puts [format "ECO %s, %s corner: worst setup %.3f ns, worst hold %.3f ns" $label $corner $setup $hold]
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
slack_summary before

# Cells as they stand, fill aside
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Antenna diodes off their nets for the repair
# The resizer counts a diode's pin in its net's fanout, and sign-off does not.
# With the diodes on, the first round buffered 13 nets of rc-5's base for
# fanout, all of them within the limit without their diodes (net18054: 8
# loads and 16 diodes), and one such buf_1 from the first round drove
# 0.26 pF into revision A's worst path at 7.5 ns. They are taken off before
# the parasitics are read, since repair_design stops with EST-0104 when a
# net's pins change after that, and put back before legalization. Diodes on
# dont_touch nets stay, because repair leaves those nets alone.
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
puts "ECO: [expr {[llength $diodes] / 2}] antenna diodes off their nets"

# Nets the repair changes, on placement or global-route estimates
# Without estimates the repairer reads a net it adds by wire-load models, as
# almost free. On the long-haul derivative's long nets a round that read
# +0.135 ns gave -1.041 ns in sign-off's extraction, through a buf_1 it put
# on 0.26 pF. Placement estimates were little better on revision A: a
# fanout buffer that the first round put on 0.26 pF read as cheap, and the
# second round's split of its load made -0.656 ns at 7.5 ns. Every net is
# therefore first estimated and the extraction read again over them, so that
# a net the repair changes keeps its estimate: from its global route (the
# default), or from its placement.
if {[info exists ::env(ACM_ECO_ESTIMATES)] && $::env(ACM_ECO_ESTIMATES) ne ""} {
    if {$::env(ACM_ECO_ESTIMATES) eq "global_route"} {
        estimate_parasitics -global_routing
    } elseif {$::env(ACM_ECO_ESTIMATES) eq "placement"} {
        estimate_parasitics -placement
    } else {
        utl::error FLW 985 "ACM_ECO_ESTIMATES is '$::env(ACM_ECO_ESTIMATES)', expected global_route or placement."
    }
    read_extraction
}

# Repair, then legalize with every unchanged cell locked
# Only new and resized cells may move. The clock network keeps the dont_touch
# set after the tree.
global_route -start_incremental

# The platform holds every resize to the cell's own footprint, so a nand2_1
# that drives a long wire can only be buffered. Unchanged cells are locked
# around legalization here, so in the second round resized cells may grow:
# at 7.5 ns the last miss of run work-cd33b3f (-0.079 ns) ran through a
# nand2_1 and an a22oi_1 driving 121 and 79 fF across the spine into the
# egress.
if {[info exists ::env(ACM_ECO_ANY_FOOTPRINT)] && $::env(ACM_ECO_ANY_FOOTPRINT)} {
    set ::env(MATCH_CELL_FOOTPRINT) 0
}

# No buffer removal
# Removing a buffer makes global routing join the routes of its two nets,
# and on routes read back from a routed database that stops with GRT-0703
# (revision B's repair) or leaves a pin off the joined route, so that the
# next round's estimate stops with RSZ-0074.
set ::env(SKIP_BUFFER_REMOVAL) 1

# The repairer estimates every net it changes by wire-load models, which read
# a routed net as almost free: one round reported +0.068 ns for a path that
# sign-off then read at -0.843 ns. So the extraction is read again after each
# round, which puts the routed figures back on the nets whose cells were only
# resized, and repair runs again, three rounds in all.
set rounds 3
if {[info exists ::env(ACM_ECO_ROUNDS)] && $::env(ACM_ECO_ROUNDS) ne ""} {
    set rounds $::env(ACM_ECO_ROUNDS)
}

# A variant can keep every register at its master, because a register that
# grows must move off its site in a full row, away from its clock leaf: in the
# compact derivative's first round u_eb1_ingress.pin_start moved 72 um and its
# leaf reached 154.7 ps at the typical corner, against 150. A round can also
# be held to repairs that add no cell (ACM_ECO_SEQUENCE), so that every net it
# changes keeps its routed parasitics.
# The registers are not set dont_touch for it, because the resizer then
# cannot buffer a net in front of their pins (RSZ-3006): their masters are
# taken from the resizer's choices instead.
if {[info exists ::env(ACM_ECO_KEEP_REGISTERS)] && $::env(ACM_ECO_KEEP_REGISTERS)} {
    set register_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isSequential]} {
                lappend register_masters [$master getName]
            }
        }
    }
    set_dont_use [get_lib_cells $register_masters]
    puts "ECO: [llength $register_masters] register masters kept out of resizing"
}
set setup_args {}
if {[info exists ::env(ACM_ECO_SEQUENCE)] && $::env(ACM_ECO_SEQUENCE) ne ""} {
    set setup_args [list -sequence $::env(ACM_ECO_SEQUENCE)]
}
for {set round 1} {$round <= $rounds} {incr round} {
    repair_design_helper
    repair_timing_helper -setup {*}$setup_args
    read_extraction
    slack_summary "round $round, extraction read again"
}

# Drivers still over their load limit
# repair_design finds a port register's output at 0.31 pF against 0.30
# (u_eb1_ingress.pin_seq[9], 1 mm from the west edge to its loads) and leaves
# it, so a buf_4 is put in at each such driver. insert_buffer crashes
# without names of its own.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set load_buffers 0
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    if {[catch {get_pins $name} pin] || $pin eq ""} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[get_property $pin direction] ne "output" || [[sta::sta_to_db_net $net] isDoNotTouch]} {
        continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_load_$::env(FLOW_VARIANT)_$load_buffers -net_name eco_load_$::env(FLOW_VARIANT)_net$load_buffers
    puts "ECO: buf_4 after $name"
    incr load_buffers
}

# Loads still over their slew limit
# In the compact derivative u_eb1_head.u_queue.u_macro/B_REN read 0.645 ns
# against 0.595 in sign-off, driven by an inv_1 80 um away, and every
# repair_design from global routing on found it and left it. The driver of
# each such pin takes the next drive strength of its kind.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set upsized [dict create]
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    if {[catch {get_pins $name} pin] || $pin eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[$inst isDoNotTouch] || [dict exists $upsized [$inst getName]]
        || ![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} {
        continue
    }
    foreach size {2 4 8 16} {
        if {$size > $drive && [llength [get_lib_cells -quiet */${kind}_$size]]} {
            replace_cell [get_full_name [get_cells -of_objects $driver]] ${kind}_$size
            dict set upsized [$inst getName] ${kind}_$size
            puts "ECO: [$inst getName] to ${kind}_$size for $name"
            break
        }
    }
}

repair_timing_helper -hold
foreach {iterm net} $diodes {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name fields} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed cells added, resized or moved, $removed removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing and antennas
# Rerouted long nets can break the antenna rule again, so repair and route
# repeat until the check is clean, at most three times.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route {*}$route_args
}
if {[check_antennas]} {
    utl::error FLW 981 "Antenna violations remain after three rounds of repair."
}
if {![design_is_routed]} {
    utl::error FLW 982 "The ECO left unrouted nets."
}

# Fill and supplies
source [file dirname [info script]]/fill.tcl

# global_connect passes over dont_touch cells, so the clock cells are released
# for it and held again afterwards.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    utl::error FLW 983 "$unpowered supply pins are on no supply net."
}

report_design_area

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
