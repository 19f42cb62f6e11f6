# =============================================================================
# top_finish.tcl : laypnr wiring check of the filled top
# =============================================================================

set wiring_faults [check_wiring]
puts "wiring faults $wiring_faults"
if {$wiring_faults} {
    error "the routed top has $wiring_faults wiring faults"
}
