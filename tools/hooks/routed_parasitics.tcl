# =============================================================================
# routed_parasitics.tcl : laypnr extraction of the routed wires for timing
# =============================================================================

# The result goes to the timer alone, without a list of couplings, and a
# fault of the layout only warns.
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
