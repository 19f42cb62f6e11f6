# =============================================================================
# route.tcl : laypnr repair of the routed tile on extracted wires
# =============================================================================

# Hold is repaired here only where it misses, since this extraction reads
# hold better than the sign-off's. The hold stages then repair on the
# sign-off's parasitics.
repair_routed_timing -hold_margin $::route_hold_margin -hold_args {-hold_missed_only} \
    -extract_args $::extraction
