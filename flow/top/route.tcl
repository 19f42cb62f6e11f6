# =============================================================================
# route.tcl : top global and detailed routing
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

# Constraints behind the tree, with scan shift free as in the tree's repair
set ::clock_tree_built 1
top_stage_open clock_repair {slow fast}
set_propagated_clock [all_clocks]
cover_shift_mode

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The repairs take out input buffers that gain no time, as on the reset
# ports, whose synchronizers must still see a buffer at the port. Each input
# that meets logic gets one back, and keeps it.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] eq "clk"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    lassign [pin_centre [lindex [$port getBPins] 0]] x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
                    -location [list $x $y] -buffer_name input_port -net_name input_port_net]
    if {[catch {$buffer getName} name]} {
        set name [get_full_name $buffer]
    }
    set_dont_touch [get_cells $name]
    puts "input buffer on [$port getName]"
}
detailed_placement

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_stage_timing $report_dir/global_route_before_repair.rpt

# Repair on the global routes, which are then updated where cells changed.
# The slew and load repair is left to the placement and the tree, because
# on the global routes it buffered 9,000 nets over the tiles that broke no
# limit and brought the top near its cell ceiling.
global_route -start_incremental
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
# diode, so the check must find nothing and no repair is needed.
set antenna_faults [check_antennas -report_file $report_dir/antenna_global_route.rpt]
if {$antenna_faults} {
    error "$antenna_faults antenna violations on the global routes"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1

run_hook top_route

set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
set drc_report $report_dir/route_drc_check.rpt
run_hook routing_check
set route_faults [routing_violations $drc_report]
puts "antenna violations $antenna_faults, routing violations $route_faults"

# The checkpoint is written ahead of extraction, which drops the router's
# patches.
stage_close route

run_hook routed_parasitics
report_stage_timing $report_dir/route_timing.rpt
