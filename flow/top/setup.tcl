# =============================================================================
# setup.tcl : views, checkpoints and checks of the top's stages
# =============================================================================

source flow/common/setup.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The standard cells come first, so that their Liberty sets the units before
# the SRAM views, which are in ns.
proc read_top_views {} {
    read_libraries
    foreach lef $::env(TOP_BLOCK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(TOP_BLOCK_LIBS) {
        read_liberty $lib
    }
}

proc top_stage_open {stage} {
    read_top_views
    read_db $::build_dir/$stage.odb
    read_constraints $::sdc_file
    source $::platform_dir/setRC.tcl
}

# -----------------------------------------------------------------------------
# Constraint coverage
# -----------------------------------------------------------------------------
# Some gaps that check_setup lists are timed otherwise and pass: output ports
# that carry a clock (the forwarded control clock), and the asynchronous reset
# ports and the synchronizer inputs they feed, which only their set_max_delay
# bounds.
proc check_top_constraints {report} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set async_loads $::async_inputs
    foreach name $::async_inputs {
        foreach pin [get_fanout -from [get_ports $name] -endpoints_only -flat] {
            lappend async_loads [get_full_name $pin]
        }
    }
    check_setup -verbose > $report
    set gaps {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        if {$name in $clock_sources || $name in $async_loads} continue
        lappend gaps $name
    }
    close $handle
    if {[llength $gaps]} {
        error "[llength $gaps] gaps in the constraints, such as [lindex $gaps 0]; see $report"
    }
}
