# Failing setup endpoints by unit, and the worst distinct paths with their
# logic depth and clock arrivals, at the slow corner with sign-off's extraction

foreach name {ACM_WORST_ODB ACM_WORST_SPEF ACM_WORST_COUNT CORE_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 980 "$name is not set. Run this report through make worst-paths."
    }
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ACM_WORST_ODB)
read_spef $::env(ACM_WORST_SPEF)
set ::clock_tree_built 1
set sdc constraints/func.sdc
if {[info exists ::env(ACM_WORST_SDC)] && $::env(ACM_WORST_SDC) ne ""} {
    set sdc $::env(ACM_WORST_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Worst paths at clk_core [get_property [get_clocks clk_core] period] ns, slow corner, [file tail $::env(ACM_WORST_SPEF)], $sdc"

# A register bit's bus: the instance name without bit index and synthesis suffix
proc bus {name} {
    regsub {\$.*$} $name {} name
    regsub {/[^/]*$} $name {} name
    regsub -all {\[\d+\]} $name {} name
    return $name
}

proc unit {name} {
    return [lindex [split $name .] 0]
}

# Failing endpoints of clk_core, one path each
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set count 0
set total 0.0
foreach path $failing {
    set clock [$path target_clk]
    if {$clock eq "NULL" || [get_name $clock] ne "clk_core"} {
        continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key [unit $end]
    if {![info exists unit_count($key)]} {
        set unit_count($key) 0
        set unit_total($key) 0.0
        set unit_worst($key) $slack
    }
    incr unit_count($key)
    set unit_total($key) [expr {$unit_total($key) + $slack}]
    incr count
    set total [expr {$total + $slack}]
}
puts [format "Failing clk_core endpoints: %d, TNS %.3f ns" $count $total]
puts "unit\tendpoints\tWNS_ns\tTNS_ns"
foreach key [lsort [array names unit_count]] {
    puts [format "%s\t%d\t%.3f\t%.3f" $key $unit_count($key) $unit_worst($key) $unit_total($key)]
}

# Worst distinct paths
# Paths are distinct by the buses of their start and end. Depth counts the
# cells on the data path, and logic leaves buffers and inverters out.
set limit $::env(ACM_WORST_COUNT)
set seen {}
puts "rank\tslack_ns\tcells\tlogic\tstart\tend"
set rank 0
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set clock [$path target_clk]
    if {$clock eq "NULL" || [get_name $clock] ne "clk_core"} {
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key "[bus $start] [bus $end]"
    if {$key in $seen} {
        continue
    }
    lappend seen $key
    set cells 0
    set logic 0
    set pins [[$path path] pins]
    foreach pin [lrange $pins 1 end] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        incr cells
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {_(buf|inv)_} $master]} {
            incr logic
        }
    }
    incr rank
    puts [format "%d\t%.3f\t%d\t%d\t%s\t%s" $rank [get_property $path slack] $cells $logic $start $end]
    if {$rank >= $limit} {
        break
    }
}
if {$rank == 0} {
    utl::error FLW 981 "No clk_core path was timed."
}
