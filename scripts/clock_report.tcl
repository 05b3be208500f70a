# Clock insertion delay, skew and SRAM lead of a database, at one corner

# One corner is loaded a session, since a session with several mixes their
# clock latencies. An arrival is the rising edge's latency midway between early
# and late, with the SDC's derates, as the port budgets count it.
foreach name {ACM_CLOCK_ODB ACM_CLOCK_CORNER ACM_SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 960 "$name is not set. Run this report through the flow's make targets."
    }
}
set corner $::env(ACM_CLOCK_CORNER)
set libraries_variable "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_variable)]} {
    utl::error FLW 961 "No Liberty files for corner $corner ($libraries_variable)."
}
define_corners $corner
foreach library $::env($libraries_variable) {
    read_liberty -corner $corner $library
}
read_db $::env(ACM_CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(ACM_SDC_FILE)
# The flow's own wire figures, as its stages use them. The platform's table
# has six times their wire resistance, which made a long clock trunk read
# several tenths of a nanosecond slower than the flow's estimate.
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(ACM_CLOCK_SPEF)] && $::env(ACM_CLOCK_SPEF) ne ""} {
    if {![file exists $::env(ACM_CLOCK_SPEF)]} {
        utl::error FLW 963 "$::env(ACM_CLOCK_SPEF) does not exist."
    }
    read_spef $::env(ACM_CLOCK_SPEF)
    set parasitics "extracted ([file tail $::env(ACM_CLOCK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Crossings between the asynchronous clocks are bounded by set_max_delay.
suppress_message STA 1010

proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc input_count {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            incr count
        }
    }
    return $count
}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Registers at the ports
# These are the registers that the port budgets time, where signoff holds the
# arrival near the mean. Clock, reset and scan control pins are left out.
set port_registers [dict create]
set static_ports {clk_core clk_mw rst_core_n rst_mw_n scan_en test_mode}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $static_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        set side startpoint
    }
    foreach path $paths {
        set pin [get_property $path $side]
        # A clock gate's enable ends a port path too, but the gate is no
        # register.
        if {[sta::object_type $pin] eq "Pin" && [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm GCLK] eq "NULL"} {
            dict lappend port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_full_name $port]
        }
    }
}

puts "Clock report at the $::env(ACM_CLOCK_CORNER) corner, parasitics $parasitics"
set block [ord::get_db_block]
foreach clock {clk_core clk_mw} {
    set registers {}
    set macros {}
    set at_ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ni [lmap c [get_property $pin clocks] {get_name $c}]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set instance [$inst getName]
        set time [arrival $pin]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list $instance/[get_property $pin lib_pin_name] $time]
        } else {
            lappend registers $time
            if {[dict exists $port_registers $instance]} {
                lappend at_ports [list $instance $time]
            }
        }
    }
    if {![llength $registers]} {
        utl::error FLW 962 "No register is clocked by $clock."
    }
    if {![llength $at_ports]} {
        fail "no port register found on $clock"
    }
    if {![llength $macros]} {
        fail "no SRAM clock pin found on $clock"
    }
    set slews [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin slew_max}]
    puts [format "%s: clock pin slew at most %.1f ps" $clock [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
    set register_mean [mean $registers]
    set earliest [tcl::mathfunc::min {*}$registers]
    set latest [tcl::mathfunc::max {*}$registers]
    puts [format "%s: %d registers, insertion delay %.3f min, %.3f mean, %.3f max ns, skew %.3f ns" \
        $clock [llength $registers] $earliest $register_mean $latest [expr {$latest - $earliest}]]

    if {[llength $at_ports]} {
        set offsets [lmap item $at_ports {expr {[lindex $item 1] - $register_mean}}]
        set worst [lindex [lsort -real -decreasing -index 1 [lmap item $at_ports {list [lindex $item 0] [expr {abs([lindex $item 1] - $register_mean)}]}]] 0]
        puts [format "%s: %d port registers, %.3f to %+.3f ns from the mean, farthest %s" \
            $clock [llength $at_ports] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [lindex $worst 0]]
    }

    if {[llength $macros]} {
        set leads {}
        foreach item [lsort -index 0 $macros] {
            lassign $item pin time
            set lead [expr {$register_mean - $time}]
            lappend leads $lead
            puts [format "%s:   %-45s %.3f ns, %.3f ns ahead of the register mean" $clock $pin $time $lead]
        }
        puts [format "%s: %d SRAM clock pins, %.3f to %.3f ns ahead of the register mean" \
            $clock [llength $macros] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }

    # Clock net fanout
    # The nets are walked from the port through buffers, inverters and clock
    # gates. Every load pin counts, and Liberty's limit of 8 holds here too,
    # but for the antenna diodes that antenna repair hangs on long nets, which
    # sign-off leaves out of the fanout as well.
    set nets [list [[$block findBTerm $clock] getNet]]
    set clock_nets 0
    set widest {0 ""}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        incr clock_nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            incr loads
            if {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {![$master isSequential] && ![$master isBlock] && [input_count $inst] == 1} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {$loads > [lindex $widest 0]} {
            set widest [list $loads [$net getName]]
        }
        if {$loads > 8} {
            fail "clock net [$net getName] of $clock drives $loads pins, more than 8"
        }
    }
    puts [format "%s: %d clock nets, largest fanout %d (%s)" $clock $clock_nets {*}$widest]
}

# Port registers by interface
# Each data port is registered next to its pin. The distance is from the pin's
# centre to the register's, in um, and the scan ports are left out.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set interfaces {
    E-band        {^(eb0|eb1|eb_rpt|eb_cmd)_}
    microwave     {^(mw0|mw1|mw_rpt|mw_cmd)_}
    egress        {^m_axis_}
    configuration {^cfg_}
}
foreach {interface pattern} $interfaces {
    set distances {}
    dict for {register ports} $port_registers {
        set box [[$block findInst $register] getBBox]
        foreach port $ports {
            if {![regexp $pattern $port]} {
                continue
            }
            set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            set dx [expr {([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0}]
            set dy [expr {([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0}]
            set distance [expr {(abs($dx) + abs($dy)) / $dbu}]
            lappend distances [list $distance $register $port]
        }
    }
    if {![llength $distances]} {
        fail "no port register found for the $interface interface"
        continue
    }
    set distances [lsort -real -index 0 $distances]
    lassign [lindex $distances end] farthest register port
    puts [format "%s: %d port registers, median %.0f um from their pins, farthest %.0f um (%s at %s)" $interface \
        [llength [lsort -unique [lmap item $distances {lindex $item 1}]]] [lindex $distances [expr {[llength $distances] / 2}] 0] \
        $farthest $register $port]
}

if {[llength $failures]} {
    utl::error FLW 964 "[llength $failures] clock report checks failed on $::env(ACM_CLOCK_ODB)."
}
