# Moves the second and third SRAMs of N2 west in a copy of a placed database,
# so that N2's first street is narrower than its setting, a deliberate fault
# that scripts/check_floorplan.tcl must reject.

read_db $::env(ACM_CASE_IN)
set block [ord::get_db_block]
set shift [expr {round($::env(ACM_CASE_SHIFT) * [$block getDbUnitsPerMicron])}]
foreach name {u_eb1_buffer.u_odd.u_macro u_eb1_head.u_queue.u_macro} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $shift}] [$box yMin]
    $inst setPlacementStatus LOCKED
}
write_db $::env(ACM_CASE_OUT)
