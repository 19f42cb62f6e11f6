# =============================================================================
# finish.tcl : top fill, final checks and final views
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

# Constraints behind the tree
set ::clock_tree_built 1
top_stage_open hold_shift {slow fast}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Every row is filled, decap first, and the fill joins the supply nets.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set drc_report $report_dir/finish_drc.rpt
run_hook routing_check
set route_faults   [routing_violations $drc_report]
set antenna_faults [check_antennas -report_file $report_dir/finish_antenna.rpt]
puts "routing violations $route_faults, antenna violations $antenna_faults"
if {$route_faults || $antenna_faults} {
    error "the routed top has $route_faults routing violations and $antenna_faults antenna violations"
}

run_hook top_finish

# -----------------------------------------------------------------------------
# Net names
# -----------------------------------------------------------------------------
# A port buffer leaves the port's old net on the inner side, under the port's
# own name, which a netlist or DEF reader takes for the port. Such nets are
# renamed.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net eq "NULL" || $net eq [$port getNet]} continue
    $net rename "[string map {[ _ ] {}} [$port getName]]_inner"
    puts "renamed net [$port getName] to [$net getName]"
}

# -----------------------------------------------------------------------------
# Final database, DEF and netlist
# -----------------------------------------------------------------------------
# These are written ahead of extraction, which drops the router's patches.
set physical_cells [lsort -unique [concat $tap_cell $fill_cells]]
write_def $build_dir/$design.final.def
write_verilog -remove_cells $physical_cells $build_dir/$design.final.v
write_db $build_dir/$design.final.odb
stage_close finish

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
# The final database is timed in a session of its own, with the parasitics
# read ahead of the constraints as in the hold stages, because the port
# delays take the register nearest the mean clock arrival as they are read.
ord::clear
read_top_corner_views
read_db $build_dir/finish.odb
source $platform_dir/setRC.tcl
read_signoff_parasitics final [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(TOP_BLOCK_LEFS)]
read_constraints $sdc_file
set_propagated_clock [all_clocks]
report_stage_timing $report_dir/final_timing.rpt
print_worst_slacks "routed timing"
