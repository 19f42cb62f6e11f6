# =============================================================================
# top_route.tcl : laypnr repair of the routed top on extracted wires
# =============================================================================

# Hold at the fast corner reads up to 12 ps worse on extracted wires than on
# the global routes, on the scan inputs into the tiles and on the control
# registers, so the routed top is repaired once more with a small margin.
repair_routed_timing -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
