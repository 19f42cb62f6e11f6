# =============================================================================
# top_route.tcl : laypnr repair of the routed top on extracted wires
# =============================================================================

# Nets into and over the tiles and SRAMs break no Liberty or SDC limit once
# routed, but laypnr's crosstalk cure sharpens their edges with about 1,000
# buffers and stronger drivers, which speed the core bridge paths into hold
# repair. The cure is turned off. The setting is kept in the database, so the
# ECO leaves these nets alone too.
set_signoff_parts -noise_cures 0

# Hold is repaired here only where it misses, since this extraction reads
# hold better than the sign-off's. The hold stages then repair on the
# sign-off's parasitics.
repair_routed_timing -hold_margin $::route_hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
