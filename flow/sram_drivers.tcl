# Drivers at the SRAM input pins

# The SRAM input pins have a slew limit of 0.595 ns at the slow corner, 0.476
# at the typical and 0.38 at the fast one, and their nets are among the longest
# of the block. Each net that reaches a macro's inputs from a driver more than
# sram_reach away gets a buffer of its own at that macro's pins, so the pin's
# slew no longer depends on the route. They are not dont_touch, because hold
# repair must be able to put delay in front of them (RSZ-3009 otherwise).
set sram_reach 100.0
set sram_driver_cell sg13g2_buf_4
set block [ord::get_db_block]

proc pin_centre {iterm} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [pin_centre $driver] driver_x driver_y
        lassign [pin_centre $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $sram_reach} {
            dict lappend groups "[$net getName] [$inst getName]" $iterm
        }
    }
}

# insert_buffer needs the parasitics of the placement as it stands.
estimate_parasitics -placement
set drivers {}
dict for {key iterms} $groups {
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $sram_driver_cell -load_pins $pins \
        -buffer_name sram_driver_[llength $drivers] -net_name sram_driver_net_[llength $drivers]
    foreach other [[[lindex $iterms 0] getNet] getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
        }
    }
}

estimate_parasitics -placement
puts "SRAM drivers: [llength $drivers] buffers at macro input pins more than $sram_reach um from their drivers"
