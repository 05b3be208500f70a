# Rebuffer chains left by repair_timing
# Finds rebuffer cells that drive only another rebuffer cell and removes them,
# and returns how many went.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
            lappend chained [$inst getName] [lindex $loads 0]
        }
    }
    set chained [lsort -unique $chained]
    puts "Timing repair: [llength $chained] buffers in rebuffer chains"

    # remove_buffers with an empty or unmatched argument strips every buffer,
    # the tree included, so the names are matched first.
    if {[llength $chained] == 0} {
        return 0
    }
    set chained_cells [get_cells $chained]
    if {[llength $chained_cells] != [llength $chained]} {
        utl::error FLW 970 "Only [llength $chained_cells] of [llength $chained] chained buffers found by name."
    }

    # Removal in passes
    # The global router merges the routes of a removed buffer's two nets, and
    # it crashes when one incremental session removes a buffer and the buffer
    # it drives (rc-8, a chain of 41). Each pass therefore takes only buffers
    # with no neighbour in the same pass and closes its own session.
    set remaining $chained
    while {[llength $remaining] > 0} {
        set taken {}
        set held {}
        foreach name $remaining {
            set inst [$block findInst $name]
            set free 1
            foreach pin {A X} {
                foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
                    if {[[$iterm getInst] getName] in $taken} {
                        set free 0
                    }
                }
            }
            if {$free} {
                lappend taken $name
            } else {
                lappend held $name
            }
        }
        puts "Timing repair: removing [llength $taken] chained buffers, [llength $held] left"
        global_route -start_incremental
        remove_buffers {*}[get_cells $taken]
        global_route -end_incremental
        set remaining $held
    }
    return [llength $chained]
}
