# =============================================================================
# route.tcl : laypnr repair of the routed tile on extracted wires
# =============================================================================

repair_routed_timing -hold_margin $::hold_margin -extract_args $::extraction
