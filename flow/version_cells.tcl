# Version byte tie pairs kept for metal-only revisions

# Each bit of ID's low byte is a tiehi and a tielo side by side, with the
# bit's net on one of them. Dead-logic removal would delete the unloaded cell
# of each pair and tie repair would replace the loaded one beside its load,
# so both cells are marked dont_touch before either step runs.
set block [ord::get_db_block]

set version_pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {gen_version\\?\[([0-9]+)\\?\]\.u_bit\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set version_pairs $bit $side $inst
    }
}

set complete 0
dict for {bit pair} $version_pairs {
    if {[dict exists $pair high] && [dict exists $pair low]} {
        incr complete
    }
}
if {$complete != 8} {
    utl::error FLW 960 "Found $complete complete version pairs, not 8; the query is out of date."
}

dict for {bit pair} $version_pairs {
    dict for {side inst} $pair {
        $inst setDoNotTouch 1
    }
}
puts "Version: 8 tie pairs kept for the version byte"
