# Revision A1's new paths, setup and hold at both grades, slow and fast corner

foreach name {ACM_PATHS_ODB ACM_PATHS_SPEF_SLOW ACM_PATHS_SPEF_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1220 "$name is not set. Run this report through make a1-paths."
    }
}
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ACM_PATHS_ODB)
read_spef -corner slow $::env(ACM_PATHS_SPEF_SLOW)
read_spef -corner fast $::env(ACM_PATHS_SPEF_FAST)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Nets the change made are named a1_*. Both ends of every new path are on
# clk_core with one uncertainty, so the other grade's slack differs by the
# period alone.
set period [get_property [get_clocks clk_core] period]
set nets [get_nets a1_*]
if {![llength $nets]} {
    utl::error FLW 1221 "No net of the change (a1_*) in $::env(ACM_PATHS_ODB)."
}
puts [format "New paths of revision A1, clk_core at %.3f ns in this session:" $period]
foreach net $nets {
    # Each search frees the path ends of the one before, so every figure is
    # read at once.
    set setup [lindex [find_timing_paths -through $net -path_delay max -corner slow] 0]
    if {$setup eq ""} {
        utl::error FLW 1222 "No timed path through [get_full_name $net]."
    }
    set slack [get_property $setup slack]
    set endpoint [get_full_name [get_property $setup endpoint]]
    set hold [lindex [find_timing_paths -through $net -path_delay min -corner fast] 0]
    if {$hold eq ""} {
        utl::error FLW 1222 "No timed path through [get_full_name $net]."
    }
    set hold_slack [get_property $hold slack]
    puts [format "  %-24s to %-40s setup %6.3f ns at 7.5 ns, %6.3f ns at 8.333 ns, hold %6.3f ns" \
        [get_full_name $net] $endpoint [expr {$slack - ($period - 7.5)}] [expr {$slack + (8.333 - $period)}] $hold_slack]
}
