# =============================================================================
# extract.tcl : sign-off extraction of a routed DEF
# =============================================================================

# The layout tool's own extractor reads about 10% more capacitance than the
# sign-off's and splits long wires otherwise, which moved hold at the fast
# corner by up to 6 ps on the routed tile. The final timing of each level
# therefore takes parasitics from this session, which extracts as the sign-off
# does: OpenROAD with the kit's rules, model 0 and the kit's cut resistances.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances in ohm: the platform's via values, with V9 as V8
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
