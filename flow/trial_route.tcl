# Global route of the placed database, before the clock tree and without
# repair, so that a trial reads the placement's own congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(RESULTS_DIR)/3_trial_grt.odb
