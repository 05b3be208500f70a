# Hangs the register of m_axis_tdata[0] on the clock leaf of the next data
# bit that has a leaf of its own, in a copy of revision B's database.
# scripts/check_revb.tcl must reject it.

read_db $::env(ACM_CASE_IN)
set block [ord::get_db_block]

# The register behind an output pin, past its buffers
proc port_register {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 1112 "No register found behind $name."
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

set moved [port_register {m_axis_tdata[0]}]
set leaf NULL
for {set bit 1} {$bit < 64} {incr bit} {
    set other [port_register "m_axis_tdata\[$bit\]"]
    if {[[$other findITerm CLK] getNet] ne [[$moved findITerm CLK] getNet]} {
        set leaf [[$other findITerm CLK] getNet]
        break
    }
}
if {$leaf eq "NULL"} {
    utl::error FLW 1113 "Every data register is on [[[$moved findITerm CLK] getNet] getName] already."
}
# The ECO leaves the clock nets dont_touch.
[[$moved findITerm CLK] getNet] setDoNotTouch 0
$leaf setDoNotTouch 0
[$moved findITerm CLK] disconnect
[$moved findITerm CLK] connect $leaf
puts "Case: [$moved getName] moved to clock leaf [$leaf getName]"

write_db $::env(ACM_CASE_OUT)
