# Worst setup and hold of each clock, and the slack of release 1.0's three
# worst paths, on a routed database with sign-off's extraction of one corner

foreach name {ACM_PATHS_ODB ACM_PATHS_SPEF ACM_PATHS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 995 "$name is not set. Run this report through make named-paths."
    }
}
set corner $::env(ACM_PATHS_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(ACM_PATHS_ODB)
read_spef $::env(ACM_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010

puts "Named paths at the $corner corner, [file tail $::env(ACM_PATHS_SPEF)], functional constraints"
# Worst path of each group: the capturing clocks, gating checks and
# asynchronous checks
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3

# Release 1.0's three worst paths, from a start register to an end pin. A
# register is named by its bus and bit, since its full name carries the
# synthesis suffix.
proc bit_cells {bus bit} {
    set cells {}
    foreach cell [get_cells $bus*] {
        set name [get_full_name $cell]
        if {[string first "$bus\\\[$bit\\\]" $name] == 0 || [string first "$bus\[$bit\]" $name] == 0
            || $bit eq "" && [string first "$bus\$" $name] == 0} {
            lappend cells $cell
        }
    }
    return $cells
}

set named {
    {u_mw0_ingress.queue_write_enable {}} {u_mw0_buffer.u_even.u_macro A_MEN}
    {u_egress.captured_stream 0} {u_egress.m_axis_tdata 6}
    {u_merger.expected_seq 1} {u_mw1_head.front_descriptor 12}
}
foreach {from to} $named {
    set starts [bit_cells {*}$from]
    lassign $to end_bus end_bit
    if {[string match *u_macro $end_bus]} {
        set ends [get_pins $end_bus/$end_bit]
    } else {
        set ends [get_pins -of_objects [bit_cells $end_bus $end_bit] -filter "lib_pin_name == D"]
    }
    if {![llength $starts] || ![llength $ends]} {
        utl::error FLW 997 "Path $from to $to: an end is missing."
    }
    set paths [find_timing_paths -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -from $starts -to $ends -group_path_count 1]
    if {![llength $paths]} {
        utl::error FLW 998 "Path $from to $to: no timed path."
    }
    set path [lindex $paths 0]
    puts [format "path %s -> %s: %+.3f ns" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
