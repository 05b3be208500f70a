# Worst paths after the flow's repair at global routing, and antenna repair

# The flow's repair at global routing strings rebuffer chains as the one
# after the tree does (27 in a row on a statistics counter's carry, -1.20 ns
# in run work-937e056). They are taken out and setup is repaired without new
# buffering, routed as the flow routes its own repairs.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains]} {
    estimate_parasitics -global_routing
    repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
    repair_timing_helper -hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_tns -digits 3
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3


# The flow's own repair is skipped (SKIP_ANTENNA_REPAIR), because it takes no
# margin. A margin of 30% on the ratio leaves room for the detailed route,
# whose wires differ from the global route's. The kit's SRAM LEFs give the gate
# area of every input pin, so nets into the SRAMs are judged and repaired too.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

