# =============================================================================
# write_sdc.tcl : hand-off constraints with resolved port budgets
# =============================================================================

source flow/handoff/session.tcl

set title  [setting HANDOFF_TITLE]
set out    [setting HANDOFF_OUT]
file mkdir [file dirname $out]

# -----------------------------------------------------------------------------
# Routed design and project constraints
# -----------------------------------------------------------------------------
read_views
read_db [input_files HANDOFF_DB]

set ::clock_tree_built 1
read_timed_constraints [input_files HANDOFF_SDC]
set_propagated_clock [all_clocks]

write_sdc -digits 6 $out.raw

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------
# Early and late arrival of a clock's rising edge at a pin or port, counted
# from the ideal edge.
proc clock_arrival {clock_name object} {
    set clock [lindex [get_clocks $clock_name] 0]
    set rise [lindex [$clock waveform] 0]
    with_output_to_variable text { report_arrival -digits 6 $object }
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock_name at [get_full_name $object]"
    }
    return [dict create min [expr {$early - $rise}] max [expr {$late - $rise}]]
}

# Clock reconvergence pessimism taken off the worst path of a port, as the
# signed figure that the report adds to the required time; 0 without a path.
proc port_reconvergence {command port side} {
    set through [expr {$command eq "set_input_delay" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks $through [get_ports $port] -path_delay $side -digits 6
    }
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        return $credit
    }
    return 0.0
}

# -----------------------------------------------------------------------------
# Resolved port delays
# -----------------------------------------------------------------------------
# A delay with a reference pin counts from the clock's arrival there. Without
# it the delay counts from the ideal edge, so an input delay takes the
# arrival on and an output delay takes it off, late for setup and early for
# hold on the launching side, early for setup and late for hold on the
# capturing side. An output check with a reference pin also gets back the
# pessimism of the clock path that the port's register shares with that pin,
# which a plain delay cannot, so that credit is taken off the written delay.
set delay_line {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -\w+)*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}

set input [open $out.raw]
set raw [split [read $input] "\n"]
close $input

set lines {}
set references {}
set credits {}
set resolved 0
foreach line $raw {
    if {[string first -reference_pin $line] < 0} {
        lappend lines $line
        continue
    }
    if {![regexp $delay_line $line -> command value clock flags pin ports]} {
        error "cannot resolve the reference of: $line"
    }
    if {"-clock_fall" in $flags} {
        error "a reference to the falling clock edge is not resolved: $line"
    }
    set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
    set sides [expr {[llength $sides] ? [string range $sides 1 end] : {max min}}]
    set kept [lsearch -all -inline -not -regexp $flags {^-(min|max|add_delay)$}]
    set kept [expr {[llength $kept] ? " [join $kept]" : ""}]

    if {![dict exists $references $clock $pin]} {
        dict set references $clock $pin [clock_arrival $clock [get_pins $pin]]
    }
    set arrival [dict get $references $clock $pin]
    foreach port $ports {
        foreach side $sides {
            if {$command eq "set_input_delay"} {
                set reference [dict get $arrival $side]
                set sign 1
            } else {
                set reference [dict get $arrival [expr {$side eq "max" ? "min" : "max"}]]
                set sign -1
            }
            set credit [port_reconvergence $command $port $side]
            dict lappend credits "$command $clock" [expr {abs($credit)}]
            set delay [expr {$value + $sign * $reference - $credit}]
            lappend lines [format "%s %.6f -clock \[get_clocks {%s}\]%s -%s -add_delay \[get_ports {%s}\]" \
                $command $delay $clock $kept $side $port]
            incr resolved
        }
    }
}

foreach line $lines {
    if {[regexp {reference_pin|at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
        error "the written constraints still depend on the sign-off's SDC procedures: $line"
    }
}

# -----------------------------------------------------------------------------
# Written file
# -----------------------------------------------------------------------------
# The header gives the arrivals that the budgets were resolved with, and
# those of the clocks that leave the block at a port.
proc arrival_row {label arrival} {
    set early [dict get $arrival min]
    set late  [dict get $arrival max]
    return [list $label [format %.1f $early] [format %.1f $late] [format %.1f [expr {($early + $late) / 2}]]]
}

set arrivals {}
dict for {clock pins} $references {
    dict for {pin arrival} $pins {
        lappend arrivals [arrival_row "$clock at $pin (budget reference)" $arrival]
    }
    lappend arrivals [list "$clock, mean over its registers" "" "" [format %.1f [mean_clock_arrival $clock]]]
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_ports -quiet [get_full_name $source]]
        if {![llength $port] || [get_property $port direction] ne "output"} continue
        lappend arrivals [arrival_row "[get_name $clock] at its port" [clock_arrival [get_name $clock] $port]]
    }
}
set width [tcl::mathfunc::max 44 {*}[lmap row $arrivals { expr {[string length [lindex $row 0]] + 2} }]]

set output [open $out w]
puts $output "# $title"
puts $output "# Times in ps, capacitance in fF."
puts $output "#"
puts $output [format "# %-*s  %8s  %8s  %8s" $width "Rising clock edge after the ideal edge" early late midway]
foreach row $arrivals {
    puts $output [format "#   %-*s  %8s  %8s  %8s" [expr {$width - 2}] {*}$row]
}
dict for {key values} $credits {
    lassign $key command clock
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    if {$most > 0} {
        puts $output [format "# %s on %s also holds the clock reconvergence credit of its path, %.1f to %.1f ps." \
            $command $clock $least $most]
    }
}
puts $output "#"
puts $output [join $lines "\n"]
close $output
file delete $out.raw
puts "resolved $resolved port delays into $out"
