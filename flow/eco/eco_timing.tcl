# =============================================================================
# eco_timing.tcl : routed timing of an ECO in one mode and corner
# =============================================================================

source flow/common/setup.tcl

set level  $::env(ECO_LEVEL)
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
if {$level eq "top"} {
    source flow/top/setup.tcl
    source flow/top/settings.tcl
} else {
    source flow/tile/settings.tcl
}
set sdc_file $::env(ECO_SDC)

# One corner a session: with both loaded, the fast corner takes the slow
# corner's latency of the divided clock and of the tile views' clock.
set ::clock_tree_built 1
if {$level eq "top"} {
    read_top_views $corner
} else {
    read_libraries $corner
}
read_db $build_dir/eco_route.odb
source $platform_dir/setRC.tcl

# Parasitics ahead of the constraints, as in the finish stages, because the
# port delays take the register nearest the mean clock arrival as they are
# read.
read_spef $build_dir/extract/eco.spef
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Worst setup and hold
# -----------------------------------------------------------------------------
set scene  [lindex [sta::scenes] 0]
set setup  [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold   [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
set report [open $report_dir/eco_timing_${mode}_$corner.rpt w]
puts $report [format "slack %s %s setup %.1f hold %.1f" $mode $corner $setup $hold]
foreach delay {max min} {
    with_output_to_variable text \
        "report_checks -path_delay $delay -fields {capacitance slew} -digits 1"
    puts $report "path $delay\n[string trim $text]\nend path $delay"
}
foreach command {{report_tns -digits 1} {report_tns -min -digits 1}} {
    with_output_to_variable text $command
    puts $report [string trim $text]
}

# Data inputs that the change list rewired
set handle [open $::env(ECO_CHANGES)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] action name pin
    if {$action ne "connect" || $pin ne "D"} continue
    set endpoint [get_pins $name/$pin]
    puts $report [format "endpoint %s %s %s setup %.1f hold %.1f" $mode $corner $name/$pin \
                      [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
}
close $handle
close $report
puts [format "eco timing %s %s: worst setup %+.1f ps, worst hold %+.1f ps" $mode $corner $setup $hold]
