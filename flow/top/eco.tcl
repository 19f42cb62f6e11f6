# =============================================================================
# eco.tcl : top setup and hold ECO on the routed database
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

# Constraints behind the tree, with scan shift free as in the repairs
set ::clock_tree_built 1
top_stage_open route {slow fast}
set_propagated_clock [all_clocks]
cover_shift_mode
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# The sign-off's extraction read the worst setup path of run P8 9 ps worse
# than the flow's own (s_axis_tvalid into u_stream_parser.tready_q), so the
# ECO keeps a setup margin above that difference. Changed nets are routed
# again in place, and every other wire stays.
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
run_hook top_eco

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_placement -verbose
set antenna_faults [check_antennas -report_file $report_dir/eco_antenna.rpt]
set drc_report $report_dir/eco_drc.rpt
run_hook routing_check
set route_faults [routing_violations $drc_report]
puts "antenna violations $antenna_faults, routing violations $route_faults"
if {$route_faults || $antenna_faults} {
    error "the ECO left $route_faults routing violations and $antenna_faults antenna violations"
}

stage_close eco

run_hook routed_parasitics
report_stage_timing $report_dir/eco_timing.rpt
