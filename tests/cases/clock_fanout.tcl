# Moves one register's clock pin onto a leaf that already drives eight
# registers, in a copy of a database with a built tree: a deliberate fault
# that scripts/clock_report.tcl must reject. An antenna diode is put on a
# second full leaf as well, which the report must not count.

read_db $::env(ACM_CASE_IN)
set block [ord::get_db_block]
proc register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

set full {}
foreach inst [$block getInsts] {
    if {[string match clock_leaf_* [$inst getName]] && [register_loads [[$inst findITerm X] getNet]] == 8} {
        lappend full [[$inst findITerm X] getNet]
    }
}
if {[llength $full] < 3} {
    utl::error FLW 990 "Fewer than three leaves drive eight registers."
}
lassign $full crowded diode_net other
foreach iterm [$other getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $crowded
        puts "Case: [[$iterm getInst] getName] moved onto [$crowded getName]"
        break
    }
}
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] case_clock_diode]
[$diode findITerm A] connect $diode_net
puts "Case: antenna diode on [$diode_net getName]"
write_db $::env(ACM_CASE_OUT)
