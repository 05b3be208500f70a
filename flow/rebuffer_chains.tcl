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
    remove_buffers {*}$chained_cells
    return [llength $chained]
}
