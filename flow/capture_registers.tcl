# After the first global placement: crossing ends and port registers as in
# every variant (place_syncs.tcl), then the SRAM read registers at their pins

# A variant that sets ACM_CAPTURE_MACROS (instance name patterns) holds each
# register whose D pin is the one load of an output of such a macro in front of
# that pin, in the first row past the macro's halo, for the flow's own global
# placement. The registers are released for legalization with the crossing ends
# (release_syncs.tcl).
#
# The read path of a 512x32 macro leaves little for the wire: in the compact
# derivative's layout of 99e7339 at 7.5 ns, u_mw0_buffer.u_odd.u_macro read
# B_DOUT[10] in 6.99 ns at the slow corner, its lead was 0.42 ns over the
# capture register, and the 0.43 ns of three wire buffers left -0.03 ns
# (sign-off's extraction of the third closure round, read with OpenSTA). Global
# placement had put that register across the macro from its pin, beside the
# registers that read it, so its wire ran round the macro through a street,
# while the path from the register on had 3.7 ns to spare. The plan has every
# capture register at its macro's pins.
source [file join [file dirname [info script]] place_syncs.tcl]

if {![info exists ::env(ACM_CAPTURE_MACROS)] || $::env(ACM_CAPTURE_MACROS) eq ""} {
    return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ACM_MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]
set held 0
set macros 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set matched 0
    foreach pattern $::env(ACM_CAPTURE_MACROS) {
        if {[string match $pattern [$macro getName]]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    incr macros
    set box [$macro getBBox]
    set count 0
    set distance 0.0
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                lappend loads $other
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set register [$load getInst]
        if {![[$register getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
            continue
        }

        # The macro edge nearest the pin, and the first row past the halo
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set edges [list \
            [list [expr {$py - [$box yMin]}] [expr {$px - $width / 2}] [expr {[$box yMin] - $halo - $height}]] \
            [list [expr {[$box yMax] - $py}] [expr {$px - $width / 2}] [expr {[$box yMax] + $halo}]] \
            [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $halo - $width}] [expr {$py - $height / 2}]] \
            [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $halo}] [expr {$py - $height / 2}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        lassign [$register getLocation] x0 y0
        set distance [expr {$distance + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        incr count
    }
    if {$count == 0} {
        utl::error FLW 932 "[$macro getName] matches ACM_CAPTURE_MACROS but no register is the one load of its outputs."
    }
    incr held $count
    puts [format "Capture registers: %s, %d registers moved %.0f um on average to their pins" \
        [$macro getName] $count [expr {$distance / $count}]]
}
if {$macros == 0} {
    utl::error FLW 933 "No macro matches ACM_CAPTURE_MACROS ($::env(ACM_CAPTURE_MACROS))."
}
puts "Capture registers: $held registers of $macros macros held at their pins"
