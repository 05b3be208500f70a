# Detailed routing of a patched DEF, with the wires of the listed nets held

foreach name {ACM_HELD_DEF ACM_HELD_GUIDES ACM_HELD_NETS ACM_HELD_WIRES ACM_HELD_DRC ACM_HELD_ANTENNAS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1301 "$name is not set. This session is started by eco/a1.tcl."
    }
}

# Design and guides
# The session starts from a DEF. On the routed database, with the held nets
# made special, the router stopped on their pins' stored access points
# (DRT-0300).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ACM_HELD_DEF)
read_guides $::env(ACM_HELD_GUIDES)
set block [ord::get_db_block]

# A wire as decoder steps. Patch offsets (RECT) are read from the wire's
# operands, since the decoder's getRect cannot be called from Tcl.
proc wire_steps {wire} {
    if {$wire eq "NULL"} {
        return {}
    }
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 {
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            4 {
                lappend steps [list point {*}[$decoder getPoint]]
            }
            5 {
                lappend steps [list point {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend steps [list via [[$decoder getVia] getName]]
            }
            7 {
                lappend steps [list tech_via [[$decoder getTechVia] getName]]
            }
            8 {
                set patches [lassign $patches patch]
                lappend steps [list rect {*}$patch]
            }
            9 - 10 {
            }
            default {
                utl::error FLW 1302 "Net [[$wire getNet] getName] has a junction, short, virtual wire or rule, which is not read here."
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $steps
}

# Held nets as special wiring
# The router keeps special wiring as it is. A box of type NONE would be
# extended by half a width at both ends, so the boxes, which already hold the
# wire's extensions, are given type STRIPE. The guides of a held net go too,
# since the router stops on guides of a special net (DRT-0218). The net's own
# wire is parked off it until routing is done.
proc hold {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $piece]
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
            }
        }
    }

    set tech [ord::get_db_tech]
    foreach step [wire_steps $wire] {
        switch [lindex $step 0] {
            path {
                set layer [$tech findLayer [lindex $step 1]]
            }
            point {
                lassign $step -> x y
            }
            via - tech_via {
                set via [expr {[lindex $step 0] eq "via" ? [[ord::get_db_block] findVia [lindex $step 1]] : [$tech findVia [lindex $step 1]]}]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            rect {
                lassign $step -> x1 y1 x2 y2
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
            }
        }
    }

    $wire detach
    $net clearGuides
    $net setSpecial
    return [list $net $wire $swire]
}

# Held nets
set file [open $::env(ACM_HELD_NETS)]
set names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set held {}
set held_steps [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1303 "Held net $name is not in the DEF."
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    dict set held_steps $name [wire_steps [$net getWire]]
    lappend held [hold $net]
}
puts "Held nets: [llength $held] of [llength $names] listed"

# Wires before routing, and the routing
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [wire_steps [$net getWire]]
    }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(ACM_HELD_DRC) -droute_end_iter 64 -verbose 1
if {[file exists $::env(ACM_HELD_DRC)]} {
    set file [open $::env(ACM_HELD_DRC)]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    if {$markers} {
        utl::error FLW 1304 "The router left $markers violations ($::env(ACM_HELD_DRC))."
    }
}

# Held wires back on their nets
foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    if {[wire_steps $wire] ne [dict get $held_steps [$net getName]]} {
        utl::error FLW 1305 "Held net [$net getName] changed."
    }
}

# Wires that the router wrote anew, for the patched database
set file [open $::env(ACM_HELD_WIRES) w]
set count 0
dict for {name steps} $before {
    set now [wire_steps [[$block findNet $name] getWire]]
    if {$now ne $steps} {
        puts $file [list $name $now]
        incr count
    }
}
close $file
puts "Nets with new wires: $count"

# Antennas of the routed block, for the caller's rounds
check_antennas -report_file $::env(ACM_HELD_ANTENNAS)
