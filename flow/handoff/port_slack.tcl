# =============================================================================
# port_slack.tcl : worst setup and hold slack at every port
# =============================================================================

source flow/handoff/session.tcl

set sdc [input_files HANDOFF_SDC]
set out [setting HANDOFF_OUT]
file mkdir [file dirname $out]

read_views
read_netlist

# The project's constraints place the port budgets with the sign-off's
# at_mean_arrival behind the clock tree. The written constraints must stand
# without it and carry their own propagated clocks.
set project [expr {[setting HANDOFF_CONSTRAINTS] eq "project"}]
if {$project} {
    set ::clock_tree_built 1
}
read_timed_constraints $sdc
if {$project} {
    set_propagated_clock [all_clocks]
} elseif {[llength [info commands at_mean_arrival]]} {
    error "$sdc loads the sign-off's SDC procedures"
} else {
    foreach clock [all_clocks] {
        if {![$clock is_virtual] && ![$clock is_propagated]} {
            error "$sdc leaves [get_name $clock] ideal"
        }
    }
}

# -----------------------------------------------------------------------------
# Port slack
# -----------------------------------------------------------------------------
proc picoseconds {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.4f $value]
}

set handle [open $out.new w]
puts $handle "port\tdirection\tsetup_ps\thold_ps"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    if {[info exists seen([get_full_name $port])]} continue
    set seen([get_full_name $port]) 1
    puts $handle [join [list [get_full_name $port] [get_property $port direction] \
        [picoseconds [get_property $port slack_max]] [picoseconds [get_property $port slack_min]]] \t]
    incr count
}
close $handle
file rename -force $out.new $out
puts "$count ports written to $out"
