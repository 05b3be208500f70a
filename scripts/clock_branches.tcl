# Clock tree nets above the leaves at one corner: for each net of a tree
# level named in ACM_BRANCH_LEVELS (for example "pin level6 level5 level4"),
# its driver's place, arrival and slew, and each sink's place, Manhattan
# distance from the driver, arrival, slew and wire delay (sink arrival less
# driver arrival). A report, not a check: it finds where a tree branch
# comes late. One corner is loaded a session, as in the clock report.
foreach name {ACM_CLOCK_ODB ACM_CLOCK_CORNER ACM_SDC_FILE ACM_CLOCK_SPEF ACM_BRANCH_LEVELS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 980 "$name is not set. Run this report through make clock-branches."
    }
}
# The wire figures' file loops over a variable named corner, so the corner
# is read from the environment again wherever it is named.
define_corners $::env(ACM_CLOCK_CORNER)
foreach library $::env([string toupper $::env(ACM_CLOCK_CORNER)]_LIB_FILES) {
    read_liberty -corner $::env(ACM_CLOCK_CORNER) $library
}
read_db $::env(ACM_CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(ACM_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ACM_CLOCK_SPEF)
suppress_message STA 1010

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pattern "^clock_(clk_core|clk_mw)_([join $::env(ACM_BRANCH_LEVELS) |])(_\\d+)?_net\$"
set nets 0
puts "Clock branches at the $::env(ACM_CLOCK_CORNER) corner, parasitics [file tail $::env(ACM_CLOCK_SPEF)]"
foreach db_net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![regexp $pattern [$db_net getName]]} {
        continue
    }
    incr nets
    set net [get_nets [$db_net getName]]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$driver_inst getLocation] dx dy
    set driver_arrival [get_property $driver arrival_max_rise]
    puts [format "net %s driver %s %s at (%.0f, %.0f) arrival %.3f slew %.3f" [$db_net getName] \
        [get_full_name $driver] [[$driver_inst getMaster] getName] [expr {$dx / $dbu}] [expr {$dy / $dbu}] \
        $driver_arrival [get_property $driver slew_max_rise]]
    foreach sink [get_pins -of_objects $net -filter "direction==input"] {
        set sink_inst [sta::sta_to_db_inst [get_cells -of_objects $sink]]
        lassign [$sink_inst getLocation] x y
        set arrival [get_property $sink arrival_max_rise]
        puts [format "  sink %-44s at (%6.0f, %6.0f) distance %5.0f arrival %.3f slew %.3f wire %.3f" \
            [get_full_name $sink] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {(abs($x - $dx) + abs($y - $dy)) / $dbu}] \
            $arrival [get_property $sink slew_max_rise] [expr {$arrival - $driver_arrival}]]
    }
}
if {$nets == 0} {
    utl::error FLW 981 "No clock tree net of levels $::env(ACM_BRANCH_LEVELS) in $::env(ACM_CLOCK_ODB)."
}
puts "Clock branches: $nets nets"
