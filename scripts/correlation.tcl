# Setup slack of one stage's database at the slow corner, for the table of
# the flow's estimates against sign-off's extraction
#
# The session reads the functional constraints, the stage's parasitics
# (placement or global-route estimate, or a SPEF) and writes the stage's worst
# slack, total negative slack and the slack of each endpoint in
# ACM_CORR_ENDPOINTS. Without that file it writes the 20 worst endpoints
# instead, which is how the list is taken from sign-off's extraction.
foreach name {ACM_CORR_ODB ACM_CORR_PARASITICS ACM_CORR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 980 "$name is not set. Run this report through make correlation."
    }
}

# Both corners are loaded because the fitted wire figures are set per corner.
# Every figure below is read at the slow one.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(ACM_CORR_ODB)
source $::env(LAYER_PARASITICS_FILE)

set parasitics $::env(ACM_CORR_PARASITICS)
if {$parasitics ne "placement"} {
    set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$parasitics ne "placement"} {
    set_propagated_clock [all_clocks]
}
switch -glob $parasitics {
    placement -
    clock_tree {
        estimate_parasitics -placement
    }
    global_route {
        estimate_parasitics -global_routing
    }
    *.spef {
        read_spef -corner slow $parasitics
    }
    default {
        utl::error FLW 981 "Unknown parasitics '$parasitics'."
    }
}
suppress_message STA 1010

proc endpoint_object {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        return $pins
    }
    return [get_ports -quiet $name]
}

set out [open $::env(ACM_CORR_OUT) w]
puts $out [format "worst %.3f" [sta::worst_slack -max -corner slow]]
puts $out [format "tns %.3f" [sta::total_negative_slack -max -corner slow]]

if {[info exists ::env(ACM_CORR_ENDPOINTS)] && [file exists $::env(ACM_CORR_ENDPOINTS)]} {
    set list [open $::env(ACM_CORR_ENDPOINTS)]
    set endpoints [split [string trim [read $list]] "\n"]
    close $list
} else {
    set worst {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack] {
        lappend worst [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set endpoints [lmap item [lrange [lsort -real -index 1 $worst] 0 19] {lindex $item 0}]
    set list [open $::env(ACM_CORR_OUT).endpoints w]
    puts $list [join $endpoints "\n"]
    close $list
}
if {[llength $endpoints] == 0} {
    utl::error FLW 982 "No endpoint to report."
}
foreach name $endpoints {
    set object [endpoint_object $name]
    if {[llength $object] == 0} {
        puts $out "endpoint $name missing"
        continue
    }
    set slack [get_property $object slack_max]
    puts $out [format "endpoint %s %.3f" $name $slack]
}
close $out
