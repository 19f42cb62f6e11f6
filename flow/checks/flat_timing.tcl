# =============================================================================
# flat_timing.tcl : flat timing, clock arrivals and clock slews
# =============================================================================
# One session is one mode at one corner, so that generated clocks take their
# latency from that corner alone.

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc input_files {name} {
    set files [setting $name]
    foreach file $files {
        if {![file readable $file]} {
            error "$name: $file can't be read"
        }
    }
    return $files
}

set mode   [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set out    [setting TIMING_OUT]
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
# The timer alone keeps the hierarchy and needs no LEF. A layout session
# builds a database from the netlists and must have every master's LEF.
set layout_session [expr {[info commands read_lef] ne ""}]
if {$layout_session} {
    foreach lef [input_files TIMING_LEFS] {
        read_lef $lef
    }
}
foreach lib [input_files TIMING_LIBS] {
    read_liberty $lib
}

set netlists [input_files TIMING_NETLISTS]
foreach netlist $netlists {
    read_verilog $netlist
}
set top [setting TIMING_TOP]

# Instances of the hardened block, found in the top's own module. Their
# parasitics are read by instance path, which needs the hierarchy kept.
set blocks {}
if {[info exists ::env(TIMING_BLOCK)] && $::env(TIMING_BLOCK) ne ""} {
    set block $::env(TIMING_BLOCK)
    foreach netlist $netlists {
        set text [read [set handle [open $netlist]]]
        close $handle
        if {![regexp "(?:^|\\n)\\s*module\\s+$top\\M(.*?)\\mendmodule" $text -> body]} continue
        foreach {- name} [regexp -all -inline "(?:^|;)\\s*$block\\s+(\\S+)\\s*\\(" $body] {
            lappend blocks [string trimleft $name "\\"]
        }
    }
    if {![llength $blocks]} {
        error "$top holds no instance of $block"
    }
}
if {$layout_session && [llength $blocks]} {
    link_design -hier $top
} else {
    link_design $top
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
# A load that the constraints set after the parasitics is timed wrongly until
# they are read again, so they are read on both sides of the constraints.
proc read_parasitics {} {
    read_spef [lindex [input_files TIMING_SPEF] 0]
    if {[llength $::blocks]} {
        set block_spef [lindex [input_files TIMING_BLOCK_SPEF] 0]
        foreach instance $::blocks {
            read_spef -path $instance $block_spef
        }
    }
}
read_parasitics

# Clock-path slew limits are kept as the constraints set them.
set clock_path_limits {}
rename set_max_transition ::timing_check_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        set limit [lindex $values 0]
        foreach object [concat {*}[lrange $values 1 end]] {
            if {[string match *_p_Clock $object]} {
                set names [list [get_name $object]]
            } else {
                set names [lmap clock [get_clocks -quiet $object] { get_name $clock }]
            }
            foreach name $names {
                if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
                    dict set ::clock_path_limits $name $limit
                }
            }
        }
    }
    uplevel 1 [list ::timing_check_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc [lindex [input_files TIMING_SDC] 0]
rename set_max_transition {}
rename ::timing_check_set_max_transition set_max_transition

set_propagated_clock [all_clocks]
read_parasitics

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
proc picoseconds {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

set slack [list $mode $corner \
    [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]] \
    [picoseconds [sta::worst_slack_cmd min]] [picoseconds [sta::total_negative_slack_cmd min]]]

with_output_to_variable report {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}
set handle [open $out/paths.rpt w]
puts $handle $report
close $handle

# -----------------------------------------------------------------------------
# Clock arrivals at the sinks
# -----------------------------------------------------------------------------
# Arrival of the register's active edge, counted from the clock's ideal edge,
# so that a generated clock's own arrival includes its source latency.
proc clock_arrival {pin clock mark side} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]} continue
            if {$name ne $clock || $edge ne $mark} continue
            set time [expr {[$path arrival] - [[lindex [get_clocks $clock] 0] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

proc block_of {name} {
    set head [lindex [split $name /] 0]
    return [expr {$head in $::blocks && [string first / $name] > 0 ? $head : "-"}]
}

set handle [open $out/arrivals.tsv w]
puts $handle "pin\tclock\tkind\tblock\tearly_ps\tlate_ps"
set sinks 0
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    foreach {option mark} {-rise_clock ^ -fall_clock v} {
        foreach pin [all_registers -clock_pins $option $clock] {
            set instance [$pin instance]
            if {[get_property $instance is_clock_gate]} continue
            set kind [expr {[get_property $instance is_memory] ? "memory" : "register"}]
            set early [clock_arrival $pin $name $mark min]
            set late  [clock_arrival $pin $name $mark max]
            set early [expr {$early eq "" ? "none" : [picoseconds $early]}]
            set late  [expr {$late eq "" ? "none" : [picoseconds $late]}]
            set pin_name [get_full_name $pin]
            puts $handle [join [list $pin_name $name $kind [block_of $pin_name] $early $late] \t]
            incr sinks
        }
    }
}
close $handle

# -----------------------------------------------------------------------------
# Slew on the clock network
# -----------------------------------------------------------------------------
# Every pin that the clocks reach, from their sources through buffers, gates
# and muxes to the register and macro clock pins and forwarded clock ports.
set handle [open $out/clock_slews.tsv w]
puts $handle "pin\tclocks\tslew_ps\tlimit_ps"
set seen [dict create]
set frontier {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        lappend frontier {*}[$clock sources]
    }
}
while {[llength $frontier]} {
    set next_frontier {}
    foreach pin $frontier {
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} continue
        dict set seen $pin_name 1

        set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
        set limit "none"
        foreach name $names {
            if {[dict exists $clock_path_limits $name]} {
                set value [dict get $clock_path_limits $name]
                if {$limit eq "none" || $value < $limit} {
                    set limit $value
                }
            }
        }
        set slew [format %.2f [get_property $pin slew_max]]
        puts $handle [join [list $pin_name [join $names ,] $slew $limit] \t]

        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set load [[$edges next] to_pin]
            if {[sta::is_clock $load]} {
                lappend next_frontier $load
            }
        }
        $edges finish
    }
    set frontier $next_frontier
}
close $handle

set handle [open $out/clock_path_limits.tsv w]
puts $handle "clock\tlimit_ps"
dict for {name limit} $clock_path_limits {
    puts $handle "$name\t$limit"
}
close $handle

# The slack table comes last, so that it stands only for a whole session.
set handle [open $out/timing.tsv w]
puts $handle "mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
puts $handle [join $slack \t]
close $handle

puts "flat timing $mode $corner: $sinks clock sinks, [dict size $seen] clock network pins, [llength $blocks] blocks"
