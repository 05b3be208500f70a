# Setup slack of every egress and microwave port path at revision B's budgets,
# at the slow corner, and the worst path inside the block
#
# One session reads a routed database, sign-off's slow-corner extraction of it
# and revision B's functional constraints (eco/func.sdc: 4.2 ns for the
# egress, 5.5 ns for the microwave streams, reports and commands), or the
# constraints and ports that ACM_PORT_SDC and ACM_PORT_NAMES give. It writes
# one line for each port bit (its direction, worst setup slack and the far end
# of that path), then the worst path whose start and end are both inside the
# block. Run it on revision A's database for the figures before the ECO and on
# revision B's for those after (make port-slack). A port with no timed path,
# or a path that cannot be read, stops the report with an error.
foreach name {ACM_PORT_ODB ACM_PORT_SPEF ACM_PORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 990 "$name is not set. Run this report through make port-slack."
    }
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ACM_PORT_ODB)
read_spef $::env(ACM_PORT_SPEF)
set ::clock_tree_built 1
set sdc eco/func.sdc
if {[info exists ::env(ACM_PORT_SDC)] && $::env(ACM_PORT_SDC) ne ""} {
    set sdc $::env(ACM_PORT_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Port slack with $sdc, clk_core period [get_property [get_clocks clk_core] period] ns"

proc far_end {path side} {
    return [get_full_name [get_property $path $side]]
}

set out [open $::env(ACM_PORT_OUT) w]
puts $out "# port\tdirection\tslack_ns\tfar_end"
set count 0
set patterns {m_axis_* mw0_* mw1_* mw_rpt_* mw_cmd_*}
if {[info exists ::env(ACM_PORT_NAMES)] && $::env(ACM_PORT_NAMES) ne ""} {
    set patterns $::env(ACM_PORT_NAMES)
}
set names [lmap object [get_ports $patterns] {get_full_name $object}]
foreach port [lsort -dictionary $names] {
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
        set side startpoint
    }
    if {[llength $paths] == 0} {
        utl::error FLW 991 "$port has no timed setup path."
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        utl::error FLW 992 "$port: slack '$slack' cannot be read."
    }
    puts $out [format "%s\t%s\t%.3f\t%s" $port $direction $slack [far_end $path $side]]
    incr count
}

# The worst path inside the block: the first of the 500 worst endpoints whose
# path neither starts nor ends at a port.
set inside ""
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        continue
    }
    set inside [format "inside\t-\t%.3f\t%s to %s" [get_property $path slack] [get_full_name $start] [get_full_name $end]]
    break
}
if {$inside eq ""} {
    utl::error FLW 993 "No path inside the block among the 500 worst endpoints."
}
puts $out $inside
close $out
puts "Port slack: $count port bits and the worst inside path written to $::env(ACM_PORT_OUT)"
