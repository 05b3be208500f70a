# Worst paths after the flow's repair at global routing, and antenna repair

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

