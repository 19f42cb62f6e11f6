# =============================================================================
# route.tcl : refit tile global and detailed routing
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

# Constraints behind the tree, with scan shift free as in the tree's repair
set ::clock_tree_built 1
stage_open clock_tree {slow fast}
set_propagated_clock [all_clocks]
free_scan_enable $scan_enable $scan_budget

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)
set_slice_status $build_dir/slice_slots.tsv LOCKED
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_stage_timing $report_dir/global_route_before_repair.rpt

# Repair on the global routes, which are then updated where cells changed
global_route -start_incremental
repair_design
repair_timing -setup
run_hook hold_missed
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing $report_dir/global_route_timing.rpt
write_db $build_dir/global_route.odb

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and its library has no
# diode, so the check below must find nothing, and no repair is needed.
set antenna_faults [check_antennas -report_file $report_dir/antenna_global_route.rpt]
if {$antenna_faults} {
    error "$antenna_faults antenna violations on the global routes"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
run_hook route

set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
set drc_report $report_dir/route_drc_check.rpt
run_hook routing_check
set route_faults   [routing_violations $drc_report]
puts "antenna violations $antenna_faults, routing violations $route_faults"

set_slice_status $build_dir/slice_slots.tsv PLACED

# The checkpoint is written ahead of extraction, which drops the router's
# patches.
stage_close route

run_hook routed_parasitics
report_stage_timing $report_dir/route_timing.rpt
