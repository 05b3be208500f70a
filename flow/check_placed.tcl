# Post-placement checks: constraints, macros and supplies of the placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(ACM_CHECK_ODB)]} {
    read_db $::env(ACM_CHECK_ODB)
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Constraints
# The committed SDC is read as written, since the flow's own copy has lost any
# name that matched nothing. Any warning while reading it counts.
set sdc $::env(ACM_CHECK_SDC)

tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        fail "$sdc: $line"
    }
}

# Crossing, reset and scan-control bounds
# A Gray pointer launched on clk_core steps every core cycle, so no bound may
# be longer than the core period of the grade that the file is read for. The
# bounds are read back from the timer's own copy of the constraints.
set written_sdc [file join $::env(RESULTS_DIR) check_placed_bounds_[pid].sdc]
write_sdc -no_timestamp $written_sdc
set bounds {}
set stream [open $written_sdc]
set written [string map [list "\\\n" " "] [read $stream]]
close $stream
file delete $written_sdc
foreach line [split $written "\n"] {
    if {[string match "set_max_delay*" $line]} {
        if {![regexp {(\S+)\s*$} $line -> delay] || ![string is double -strict $delay]} {
            fail "unread bound in the timer's constraints: $line"
        } else {
            lappend bounds $delay
        }
    }
}
set core_period [format %.3f [get_property [get_clocks clk_core] period]]
puts "Bounds: [llength $bounds] set_max_delay, clk_core period $core_period ns"
if {[llength $bounds] == 0} {
    fail "$sdc sets no set_max_delay bound"
}
foreach delay $bounds {
    if {$delay > $core_period + 1e-6} {
        fail "$sdc: set_max_delay [format %.3f $delay] ns is longer than the clk_core period of $core_period ns"
    }
}

tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
    fail "check_setup with $sdc reports problems (unconstrained endpoints, missing delays, loops or clocks)"
}

# check_setup misses an output whose delay was unset, so we also list the
# timer's group of unconstrained paths. Only ports and the inputs of registers,
# clock gates and macros count. Three other kinds of pin show up there and are
# left out: clock pins, which a clock gate's enable reaches as data, gate inputs
# where case analysis stops a path, and outputs that drive nothing (an SRAM's
# unused read port).
tee -quiet -variable unconstrained_log {report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000000}
set block [ord::get_db_block]
set unconstrained {}
foreach line [split $unconstrained_log "\n"] {
    if {![regexp {^(\S+) \(.*\)\s+INF\s} $line -> endpoint]} {
        continue
    }
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        lappend unconstrained $endpoint
    } elseif {![get_property $pin is_clock] && [get_property $pin direction] eq "input"
              && [[[$block findInst [file dirname $endpoint]] getMaster] isSequential]} {
        lappend unconstrained $endpoint
    }
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints with $sdc, such as [lrange $unconstrained 0 4]"
}

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    fail "no macros in the design"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid at ($x, $y)"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Cells and pins
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "pin [$bterm getName] is not placed"
    }
}

# Supplies
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} {
    fail "[llength $floating] supply pins are on no net, such as [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid -net $net: $message"
    }
}

if {[llength $failures]} {
    utl::error FLW 930 "[llength $failures] post-placement checks failed with $sdc."
}
puts "Post-placement checks passed with $sdc."
