# =============================================================================
# hold.tcl : refit tile hold repair as the sign-off times it
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

# One session a mode at the fast corner, with the mode's own constraints and
# the sign-off's parasitics, as the sign-off reads hold. With both corners in
# one session the port delays take another reference register, which read
# hold on the input ports 1.8 ps better than the sign-off.
if {![info exists hold_mode]} {
    set hold_mode func
}
set stages   {func {route hold} shift {hold hold_shift}}
lassign [dict get $stages $hold_mode] source_stage hold_stage
set sdc_file [file rootname [file rootname $sdc_file]].$hold_mode.sdc

# The port delays count from the register nearest the mean clock arrival,
# which the constraints find as they are read, so the parasitics come first.
# Read the other way round, the top's stream inputs read hold 2.6 ps better
# than the sign-off.
read_libraries fast
read_db $build_dir/$source_stage.odb
source $platform_dir/setRC.tcl
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS)]
read_signoff_parasitics ${hold_stage}_1 $lefs
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)
set_slice_status $build_dir/slice_slots.tsv LOCKED

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------
for {set round 1} {$round <= $hold_rounds} {incr round} {
    if {$round > 1} {
        read_signoff_parasitics ${hold_stage}_$round $lefs
    }
    report_stage_timing $report_dir/${hold_stage}_round_$round.rpt
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} {
        break
    }
    repair_hold_on_routes
}
if {$round > $hold_rounds} {
    read_signoff_parasitics ${hold_stage}_final $lefs
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_placement -verbose
set drc_report $report_dir/${hold_stage}_drc.rpt
run_hook routing_check
set route_faults [routing_violations $drc_report]
if {$route_faults} {
    error "the hold repair left $route_faults routing violations"
}
set_slice_status $build_dir/slice_slots.tsv PLACED
report_stage_timing $report_dir/${hold_stage}_timing.rpt
stage_close $hold_stage
