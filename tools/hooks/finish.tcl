# =============================================================================
# finish.tcl : laypnr wiring check of the filled tile
# =============================================================================

set wiring_faults [check_wiring]
puts "wiring faults $wiring_faults"
if {$wiring_faults} {
    error "the routed tile has $wiring_faults wiring faults"
}
