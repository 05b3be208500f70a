# Hand-off views of a routed database: a timing model at one corner, or the abstract and netlist

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 970 "$name is not set. Build the views through 'make views'."
    }
    return $::env($name)
}

proc wanted {name} {
    expr {[info exists ::env($name)] && $::env($name) ne ""}
}

if {[wanted VIEWS_TIMING_MODEL] && ([wanted VIEWS_LEF] || [wanted VIEWS_NETLIST])} {
    utl::error FLW 971 "Write the timing model in a session of its own, apart from the abstract and netlist."
}

# Timing model
# Only the one corner's Liberty is read. With several corners loaded, the fast
# model would get the slow corner's clock-to-output.
if {[wanted VIEWS_TIMING_MODEL]} {
    set corner [required VIEWS_CORNER]
    set corner_prefix [join [lrange [split $corner _] 0 1] _]
    foreach library [required VIEWS_LIBERTY] {
        if {[string first $corner_prefix [file tail $library]] < 0} {
            utl::error FLW 972 "$library is not a $corner_prefix view."
        }
        read_liberty $library
    }
    read_db [required VIEWS_ODB]

    # A macro without Liberty is a black box to the timer, and the model
    # would quietly lose its arcs, so a revision's wrong SRAM list stops here.
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $macros} {
            lappend macros [$master getName]
        }
    }
    foreach macro $macros {
        if {[get_lib_cells -quiet */$macro] eq ""} {
            utl::error FLW 974 "No Liberty read for macro $macro."
        }
    }

    read_spef [required VIEWS_SPEF]

    # The SDC has no set_driving_cell, since the model would count the clock
    # port's driver into every arc. Port budgets count from the mean clock
    # arrival, which needs the built tree.
    set ::clock_tree_built 1
    read_sdc [required VIEWS_SDC]
    set_propagated_clock [all_clocks]
    # write_timing_model adds source latency to the model's arcs.
    set_clock_latency -source 0 [all_clocks]

    set design [[ord::get_db_block] getName]
    write_timing_model -library_name ${design}_$corner -cell_name $design [required VIEWS_TIMING_MODEL]
    puts "Timing model of $design at $corner: $::env(VIEWS_TIMING_MODEL)"
}

# Abstract and netlist
# Fill and decap cells have no signal pins and are left out. Antenna diodes
# stay in, as in sign-off's exported netlist, so that the netlist matches the GDS.
if {[wanted VIEWS_LEF] || [wanted VIEWS_NETLIST]} {
    read_db [required VIEWS_ODB]
    if {[wanted VIEWS_LEF]} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
        puts "Abstract: $::env(VIEWS_LEF)"
    }
    if {[wanted VIEWS_NETLIST]} {
        set physical_only {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set signals [lmap mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set mterm
                }]
                if {![llength $signals]} {
                    lappend physical_only [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
        puts "Netlist without [llength $physical_only] physical-only masters: $::env(VIEWS_NETLIST)"
    }
}

if {![wanted VIEWS_TIMING_MODEL] && ![wanted VIEWS_LEF] && ![wanted VIEWS_NETLIST]} {
    utl::error FLW 973 "Name a view to write: VIEWS_TIMING_MODEL, VIEWS_LEF or VIEWS_NETLIST."
}
