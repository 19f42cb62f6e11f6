# =============================================================================
# metal_eco.tcl : laypnr wiring check of a tile after a metal-only ECO
# =============================================================================

set wiring_faults [check_wiring]
puts "wiring faults $wiring_faults"
if {$wiring_faults} {
    error "the tile ECO left $wiring_faults wiring faults"
}
