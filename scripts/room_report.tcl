# Microwave room check on a routed database with sign-off's extraction, slow corner

foreach name {ACM_ROOM_ODB ACM_ROOM_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 973 "$name is not set. Run this report through make room-paths."
    }
}
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(ACM_ROOM_ODB)
read_spef $::env(ACM_ROOM_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "Room check on [file tail [file dirname $::env(ACM_ROOM_ODB)]], [file tail $::env(ACM_ROOM_SPEF)]"
source [file join [file dirname [info script]] .. flow room_paths.tcl]
