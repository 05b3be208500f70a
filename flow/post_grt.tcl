# Rebuffer chains, worst paths and antenna repair after the flow's repair at global routing

# The flow's setup repair here can string dozens of rebuffer cells on a side
# path and then fail on it, as after the tree (-0.277 ns through 40 buf_1 in
# 30 um on the compact derivative's trial). Where the variant asks for it, the
# chains are taken out and setup is repaired again without new buffering.
if {$::env(ACM_GRT_REMOVE_CHAINS)} {
    source [file join [file dirname [info script]] rebuffer_chains.tcl]
    if {[remove_rebuffer_chains]} {
        # The design is routed again in full, because the merged routes of a
        # removed chain stay on the net that drove it (5882 um on a 50 um net
        # after rc-8's chain of 41).
        global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt \
            {*}$::env(GLOBAL_ROUTE_ARGS)
        global_route -start_incremental
        estimate_parasitics -global_routing
        repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
        repair_timing_helper -hold
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}

# Fanout after the setup repair
# The flow's setup repair at this stage takes buffers out and can leave a
# driver over the fanout limit of 8 (place18063 at 16 in the long-haul
# derivative's first routed layout). The closure rounds then buffer it on
# wire-load estimates, and their buf_1 drove 176 fF at 1.1 ns of slew. Where
# the variant asks for it, the design is repaired here on global-route
# parasitics instead.
if {[info exists ::env(ACM_GRT_REPAIR_DESIGN)] && $::env(ACM_GRT_REPAIR_DESIGN)} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_design_helper
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_check_types -max_fanout -max_slew -max_capacitance -violators
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
source [file join [file dirname [info script]] room_paths.tcl]


# The flow's own repair is skipped (SKIP_ANTENNA_REPAIR), because it takes no
# margin. A margin of 30% on the ratio leaves room for the detailed route,
# whose wires differ from the global route's. The kit's SRAM LEFs give the gate
# area of every input pin, so nets into the SRAMs are judged and repaired too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Pin access rebuilt
# The stage redoes pin access piecemeal for the cells that repair moves and
# for the new diodes, and the table it stores then differs from build to
# build (the diode's two access patterns swap numbers, and access points
# repeat pins a varying number of times). One full pass stores the same
# table every build. Detailed routing builds its own, so the routed layout
# does not change.
if {$::env(ACM_GRT_PIN_ACCESS)} {
    pin_access
}
