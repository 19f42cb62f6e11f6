# =============================================================================
# clock_tree.tcl : refit tile clock tree and repair at both corners
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

stage_open scan_stitch {slow fast}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)

# The slice registers are locked on their slots through the tree and the
# repairs. Left movable, 5.6% of them ended more than 1 um off their slots.
set_slice_status $build_dir/slice_slots.tsv LOCKED

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, against the 19 of the M5 that
# carries the tree, and a tree built on that figure comes out too deep.
set_wire_rc -clock -layer $clock_wire_layer

# The tree starts at the clk pin in the middle of the pin edge.
run_hook clock_tree_build
report_cts -out_file $report_dir/clock_tree.rpt

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# Port delays now count from the mean arrival of the tree at the registers.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

free_scan_enable $scan_enable $scan_budget

estimate_parasitics -placement
report_stage_timing $report_dir/clock_tree_before_repair.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Here and on the global routes hold is repaired only where it fails, with
# no margin. The top's margin is added once, on the routed tile, because
# padding that met hold at every stage left 2,760 hold buffers.
repair_design
repair_timing -setup
run_hook hold_missed
detailed_placement
check_placement -verbose
check_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing $report_dir/clock_tree_timing.rpt

set_slice_status $build_dir/slice_slots.tsv PLACED

run_hook clock_tree

stage_close clock_tree
