# =============================================================================
# top_eco.tcl : laypnr repair of the routed top for the ECO
# =============================================================================

repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::route_hold_margin \
    -hold_args {-hold_missed_only} -extract_args $::extraction
