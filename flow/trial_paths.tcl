# Setup of a placed or globally routed database at the slow corner: the
# worst endpoint of each unit, the SRAM read paths and the E-band bypass

foreach name {ACM_TRIAL_ODB ACM_TRIAL_PARASITICS CORE_PERIOD SLOW_LIB_FILES LAYER_PARASITICS_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1300 "$name is not set. Run this report through the flow's make targets."
    }
}
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(ACM_TRIAL_ODB)
set block [ord::get_db_block]

# A database with a clock tree is timed with its clocks propagated, one
# without it with ideal clocks.
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clock_*_pin [$inst getName]]} {
        set tree_built 1
        break
    }
}
set ::clock_tree_built $tree_built
read_sdc constraints/func.sdc
source $::env(LAYER_PARASITICS_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
switch -- $::env(ACM_TRIAL_PARASITICS) {
    placement {estimate_parasitics -placement}
    global_route {estimate_parasitics -global_routing}
    default {utl::error FLW 1301 "ACM_TRIAL_PARASITICS is $::env(ACM_TRIAL_PARASITICS), expected placement or global_route."}
}
suppress_message STA 1010
puts [format "Trial paths of %s at clk_core %s ns, slow corner, parasitics from %s, clocks %s" \
    [file tail $::env(ACM_TRIAL_ODB)] [get_property [get_clocks clk_core] period] $::env(ACM_TRIAL_PARASITICS) \
    [expr {$tree_built ? "propagated" : "ideal"}]]

# Units
# The worst endpoint of each top-level instance, and how many of its
# endpoints fail. Endpoints at ports count under "ports".
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return ports
    }
    set top [lindex [split $name ./] 0]
    return [expr {[string match u_* $top] ? $top : "top"}]
}
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 2.0 -sort_by_slack]
set unit_worst [dict create]
set unit_failing [dict create]
set total 0.0
set failing 0
foreach path $paths {
    set end [get_property $path endpoint]
    set unit [unit_of $end]
    set slack [get_property $path slack]
    if {![dict exists $unit_worst $unit]} {
        dict set unit_worst $unit [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]]
        dict set unit_failing $unit 0
    }
    if {$slack < 0} {
        dict incr unit_failing $unit
        set total [expr {$total + $slack}]
        incr failing
    }
}
set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none within 2 ns"}]
puts [format "Setup: WNS %+.3f ns, TNS %.3f ns, %d failing endpoints" $worst $total $failing]
puts "Worst endpoint by unit (endpoints within 2 ns of failing)"
puts [format "%-22s %9s %8s  %s" unit slack failing "startpoint -> endpoint"]
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $unit_worst] {
    lassign $entry slack start end
    puts [format "%-22s %+9.3f %8d  %s -> %s" $unit $slack [dict get $unit_failing $unit] $start $end]
}

# SRAM read paths
# From each port B clock to its capture register. Before the tree the clocks
# are ideal, so the macro's planned lead is added to the slack, less 0.05 ns
# for the derate on the clock paths that the two ends do not share.
set leads {0.60 0.65 0.70}
puts "SRAM read paths"
puts [format "%-32s %8s %8s %9s %s" macro access wire slack [expr {$tree_built ? "capture register" : "slack at lead [join $leads {, }] ns, capture register"}]]
foreach macro [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
    # A pin's arrival is read before the path, since reading it afterwards
    # can free the path's objects in the timer.
    set clock_arrival [expr {$tree_built ? [get_property [get_pins $macro/B_CLK] arrival_max_rise] : 0.0}]
    set path [lindex [find_timing_paths -path_delay max -from [get_pins $macro/B_CLK] -group_path_count 1] 0]
    if {$path eq ""} {
        puts [format "%-32s no path from B_CLK" $macro]
        continue
    }
    set points [get_property $path points]
    set access [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    set line [format "%-32s %8.3f %8.3f %+9.3f" $macro [expr {$access - $clock_arrival}] [expr {$arrival - $access}] $slack]
    if {!$tree_built} {
        foreach lead $leads {
            append line [format " %+7.3f" [expr {$slack + $lead - 0.05}]]
        }
    }
    puts "$line  [get_full_name [get_property $path endpoint]]"
}

# E-band bypass
# A completed descriptor leaves the ingress in the E-band channel for its
# head's flop entries and the merger's comparators in the spine, across N2.
puts "E-band bypass"
foreach stream {eb0 eb1} {
    foreach {target cells} [list head u_${stream}_head.* merger u_merger.*] {
        set path [lindex [find_timing_paths -path_delay max -from [get_cells u_${stream}_ingress.*] \
            -to [get_cells $cells] -group_path_count 1] 0]
        if {$path eq ""} {
            puts [format "%s to %s: no path" $stream $target]
            continue
        }
        puts [format "%s to %-6s %+9.3f  %s -> %s" $stream $target [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts "Trial paths done on $::env(ACM_TRIAL_ODB)"
