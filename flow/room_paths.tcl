# Microwave room check: synchronized freed and pop counts into the write enables

# Both counts cross from clk_core Gray-coded, are decoded on clk_mw and meet
# the segment's length in the room compare that gates A_MEN. Their margin
# follows placement, so every run prints it.
set room_worst {}
foreach stream {mw0 mw1} {
    set enables [get_pins -quiet "u_${stream}_buffer*/A_MEN u_${stream}_head*/A_MEN"]
    if {![llength $enables]} {
        utl::error FLW 970 "No A_MEN pin found under u_${stream}_buffer or u_${stream}_head."
    }
    foreach count {freed pop} {
        set starts [get_cells -quiet "u_${stream}_ingress.u_${count}_sync.sync_out*"]
        if {![llength $starts]} {
            utl::error FLW 971 "No synchronized $count count register found in u_${stream}_ingress."
        }
        set paths [find_timing_paths -from $starts -to $enables -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            utl::error FLW 972 "No timed path from the $stream $count count to an A_MEN pin."
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "Room check: %s %s count to %s, slack %.3f ns" $stream $count \
            [get_full_name [get_property $path endpoint]] $slack]
        lappend room_worst $slack
    }
}
puts [format "Room check: worst slack %.3f ns" [tcl::mathfunc::min {*}$room_worst]]
