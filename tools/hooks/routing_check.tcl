# =============================================================================
# routing_check.tcl : laypnr count of the routing violations
# =============================================================================

# The router checks the wires as they stand and routes nothing.
detailed_route -check_only -output_drc $::drc_report
