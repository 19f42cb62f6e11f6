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

# The timer gives a constant net no slew, and test_mode is held in both
# modes, so no routed repair would see the wires of its repeaters: one
# repeater's input read 336.7 ps against 320 ps at sign-off (run P45) with
# 25% of the limit kept at placement. The port is freed here and every pin
# that its repeater tree feeds is held at the port's value instead, so the
# repair sees the tree's wires while every path and clock stays as it was.
proc repeater_tree_ends {net} {
    set ends {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match BUFx* [get_property $cell ref_name]]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend ends {*}[repeater_tree_ends [get_nets -of_objects $output]]
        } else {
            lappend ends $pin
        }
    }
    return $ends
}

set test_mode_ends [repeater_tree_ends [get_nets -of_objects [get_ports test_mode]]]
puts "test_mode repeater tree: [llength $test_mode_ends] end pins held at 0"
if {![llength $test_mode_ends]} {
    error "test_mode reaches no pin"
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 $test_mode_ends

run_hook top_eco

unset_case_analysis $test_mode_ends
set_case_analysis 0 [get_ports test_mode]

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
