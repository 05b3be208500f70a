# SRAM clock lead and timing repair after the clock tree

# The tree is flow/clock_tree.tcl's. Here we read the SRAM lead it gives, keep
# the tree out of repair's reach, and repair against the constraints.
set sram_lead_window {0.5 0.8}
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc register_mean {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock in [clock_names $pin] && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# SRAM clock lead
# Arrivals are the worst over the corners, the slow corner's late figure. A
# lead outside the window is reported here and judged by the clock report.
foreach clock {clk_core clk_mw} {
    set mean($clock) [register_mean $clock]
}
set outside 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set name [$inst getName]/$pin
        set clock [lindex [clock_names [get_pins $name]] 0]
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set lead [expr {$mean($clock) - $arrival}]
        puts [format "Clock tree: %s on %s at %.3f ns, %.3f ns ahead of the register mean" $name $clock $arrival $lead]
        if {$lead < [lindex $sram_lead_window 0] || $lead > [lindex $sram_lead_window 1]} {
            incr outside
        }
    }
}
if {$outside} {
    utl::warn FLW 968 "$outside SRAM clock pins lead their registers by less than [lindex $sram_lead_window 0] or more than [lindex $sram_lead_window 1] ns."
}

# Clock network out of repair's reach
# Every buffer of the tree is set dont_touch here, so that later repair can
# neither remove nor resize it. Clock gates stay free: their copies raise the
# fanout of each enable net, and the flow's repair must be able to buffer
# that net, which it refuses to do past a dont_touch load pin (RSZ-3006).
# There is one size of clock gate and the resizer leaves registers alone.
# The nets stay free too, because antenna repair must be able to put diodes
# on them.
proc clock_network {} {
    set cells {}
    set nets {}
    set pending {}
    foreach port {clk_core clk_mw} {
        lappend pending [[ord::get_db_block] findNet $port]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master isSequential] && ![string match sg13g2_slgcp_* [$master getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $cells $nets]
}

lassign [clock_network] clock_cells clock_nets
set over_fanout {}
dict for {name net} $clock_nets {
    if {[llength [$net getITerms]] - 1 > 8} {
        lappend over_fanout "$name ([expr {[llength [$net getITerms]] - 1}])"
    }
}
if {[llength $over_fanout]} {
    utl::error FLW 969 "Clock nets over the fanout limit of 8: [join $over_fanout {, }]"
}
# global_connect passes over dont_touch cells, so the tree is tied to the
# supplies first.
global_connect
set free_gates 0
dict for {name inst} $clock_cells {
    if {[$inst findITerm GCLK] ne "NULL"} {
        incr free_gates
        continue
    }
    $inst setDoNotTouch 1
}
puts "Clock tree: [expr {[dict size $clock_cells] - $free_gates}] cells set dont_touch, $free_gates clock gates left free, none of [dict size $clock_nets] nets over a fanout of 8"

# Constraints against the tree
# The flow's repair is skipped (SKIP_CTS_REPAIR_TIMING), because port budgets
# count from the registers' mean clock arrival, which exists only now.
# SDC_FILE is unset at this stage, so the path comes as ACM_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(ACM_SDC_FILE)
estimate_parasitics -placement

# Slew, load and fanout, then setup and hold at every corner. The enable nets
# of the cloned clock gates are the new fanout here.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper

# repair_timing can string dozens of rebuffer cells in a row on a side path and
# then fail on it (-1.24 ns on a merger path here). Such chains are taken out,
# and setup is repaired again without new buffering, then hold.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
    repair_timing_helper -hold
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
