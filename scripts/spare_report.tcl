# Spare cells of a database: count by type and unit region, area, share of cells, clock power

foreach name {ACM_SPARE_ODB ACM_SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 975 "$name is not set. Run this report through make spare-report."
    }
}
define_corners typ
foreach library $::env(TYP_LIB_FILES) {
    read_liberty -corner typ $library
}
read_db $::env(ACM_SPARE_ODB)
set ::clock_tree_built 1
set ::env(CORE_PERIOD) 8.333
read_sdc $::env(ACM_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(ACM_SPARE_SPEF)] && $::env(ACM_SPARE_SPEF) ne ""} {
    read_spef $::env(ACM_SPARE_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Spares by name, regions from the placement step's report
set by_type [dict create]
set by_region [dict create]
set spare_area 0.0
set cell_area 0.0
set cells 0
set spares 0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[string match *fill* $name] || [string match *tap* $name] || [string match *antenna* $name]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    incr spares
    set spare_area [expr {$spare_area + $area}]
    dict incr by_type $name
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
        dict incr by_region "gate group $group"
    } elseif {[regexp {^spare_(.+)_[0-9]+_(ff[0-9]+|tielo)$} [$inst getName] -> unit kind]} {
        dict incr by_region "u_$unit"
        if {[string match ff* $kind]} {
            lappend flops [$inst getName]
        }
    }
}
if {!$spares} {
    puts "FAIL: no spare cell in $::env(ACM_SPARE_ODB)"
    exit 1
}

puts "Spare cells by type:"
dict for {type count} $by_type {
    puts [format "  %-18s %4d" $type $count]
}
# A gate group's region is the unit with most named registers within 150 um
# of it, since synthesis leaves only registers with their unit's name.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
        set box [$inst getBBox]
        lappend registers [list $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set group_region [dict create]
foreach group [lsort -unique [lmap region [dict keys $by_region] {
    expr {[string match "gate group *" $region] ? [lindex $region 2] : [continue]}
}]] {
    set anchor [$block findInst "spare_${group}_nand2_1_0"]
    if {$anchor eq "NULL"} {
        continue
    }
    set box [$anchor getBBox]
    set x [expr {[$box xMin] / $dbu}]
    set y [expr {[$box yMin] / $dbu}]
    set near [dict create]
    foreach register $registers {
        lassign $register unit register_x register_y
        if {abs($register_x - $x) + abs($register_y - $y) < 150.0} {
            dict incr near $unit
        }
    }
    set region [expr {[dict size $near] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $near] 0] : "none"}]
    dict incr group_region $region
}
set groups [llength [lsearch -all [dict keys $by_region] "gate group *"]]
puts "Spare cells by region: $groups gate groups, by the unit with most registers near each"
dict for {region count} $group_region {
    puts [format "  %-18s %4d groups" $region $count]
}
puts "Spare flip-flops and their ties by unit:"
dict for {region count} $by_region {
    if {![string match "gate group *" $region]} {
        puts [format "  %-18s %4d" $region $count]
    }
}
puts [format "Spares: %d cells of %d (%.2f%%), %.0f um2 of %.0f um2 of cells (%.2f%%)" \
    $spares $cells [expr {100.0 * $spares / $cells}] $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]

# Clock power of the spare flip-flops at 120 MHz, typical corner, without a
# workload: their internal power, which an idle flop draws from its clock
# pin, and the clock pin's share of its leaf net
# Inputs held still, since an unused spare's data, scan and reset pins never move
set_power_activity -input -activity 0.0
set internal 0.0
set pin_power 0.0
foreach name $flops {
    set cell [get_cells $name]
    set internal [expr {$internal + [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]}]
    set master [get_property $cell ref_name]
    set capacitance [get_property [lindex [get_lib_pins */$master/CLK] 0] capacitance]
    set pin_power [expr {$pin_power + $capacitance * 1e-12 * 1.2 * 1.2 * 120e6}]
}
puts [format "Spare flip-flops: %d, clock power %.3f mW at 120 MHz (internal %.3f mW, clock pins %.3f mW)" \
    [llength $flops] [expr {($internal + $pin_power) * 1e3}] [expr {$internal * 1e3}] [expr {$pin_power * 1e3}]]
