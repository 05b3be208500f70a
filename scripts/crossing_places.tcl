# Where each crossing's ends and their own logic are placed
#
# For every synchronizer found by name, the source registers that drive its
# first stage, the registers that feed those sources (their own domain's
# logic) with the gates between, the synchronizer flops and the registers
# that read them. Each group prints its count, centre and bounding box in um.
# A further list of register names (ACM_PLACES_REGISTERS, glob patterns) is
# printed the same way.
read_db $::env(ACM_PLACES_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cone_limit 400

proc sequential_inst {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Registers and gates in the fan-in of a list of instances, up to registers
proc fanin_cone {insts limit} {
    set registers [dict create]
    set gates [dict create]
    set todo $insts
    set seen [dict create]
    while {[llength $todo] && [dict size $gates] < $limit} {
        set todo [lassign $todo inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set mterm [$iterm getMTerm]
            if {[sequential_inst $inst] && [$mterm getName] ni {D}} {
                continue
            }
            set driver [driver_inst [$iterm getNet]]
            if {$driver eq "" || [dict exists $seen [$driver getName]]} {
                continue
            }
            dict set seen [$driver getName] 1
            if {[sequential_inst $driver]} {
                dict set registers [$driver getName] $driver
            } else {
                dict set gates [$driver getName] $driver
                lappend todo $driver
            }
        }
    }
    return [list $registers $gates]
}

proc place_line {label insts} {
    global units
    if {[llength $insts] == 0} {
        return [format "  %-28s %5d" $label 0]
    }
    set sum_x 0.0
    set sum_y 0.0
    set min_x 1e12
    set min_y 1e12
    set max_x -1e12
    set max_y -1e12
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set x [expr {double($x) / $units}]
        set y [expr {double($y) / $units}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set min_x [expr {min($min_x, $x)}]
        set min_y [expr {min($min_y, $y)}]
        set max_x [expr {max($max_x, $x)}]
        set max_y [expr {max($max_y, $y)}]
    }
    set count [llength $insts]
    return [format "  %-28s %5d  centre %7.1f %7.1f  box %7.1f %7.1f to %7.1f %7.1f" \
        $label $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] $min_x $min_y $max_x $max_y]
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*_sync)\.(meta|sync_out)\M} [$inst getName] -> group stage]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    utl::error FLW 940 "No synchronizer flops found by name."
}

dict for {group flops} [lsort -stride 2 -index 0 $groups] {
    set meta {}
    set readers [dict create]
    foreach flop $flops {
        if {[string match *.meta* [$flop getName]]} {
            lappend meta $flop
        } else {
            foreach iterm [$flop getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && [lsearch -exact $flops [$load getInst]] < 0} {
                        dict set readers [[$load getInst] getName] [$load getInst]
                    }
                }
            }
        }
    }
    lassign [fanin_cone $meta $cone_limit] sources path_gates
    set sources [dict values $sources]
    set source_names [lsort [lmap inst $sources {$inst getName}]]
    lassign [fanin_cone $sources $cone_limit] own_registers own_gates
    foreach inst $sources {
        dict unset own_registers [$inst getName]
    }
    puts "$group: sources [lindex $source_names 0] and [expr {[llength $source_names] - 1}] more"
    puts [place_line "source registers" $sources]
    puts [place_line "gates from source to sync" [dict values $path_gates]]
    puts [place_line "registers feeding sources" [dict values $own_registers]]
    puts [place_line "gates feeding sources" [dict values $own_gates]]
    puts [place_line "synchronizer flops" $flops]
    puts [place_line "registers reading them" [dict values $readers]]
}

if {[info exists ::env(ACM_PLACES_REGISTERS)]} {
    foreach pattern $::env(ACM_PLACES_REGISTERS) {
        set matched {}
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend matched $inst
            }
        }
        puts "$pattern"
        puts [place_line "matched" $matched]
        lassign [fanin_cone $matched $cone_limit] registers gates
        puts [place_line "gates feeding them" [dict values $gates]]
    }
}
