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

# Clock-path slew limits, clock uncertainties and the global derates are
# kept as the constraints set them, so that the checks can hold the margins
# to the limits.
proc clock_names {objects} {
    set names {}
    foreach object $objects {
        if {[string match *_p_Clock $object]} {
            lappend names [get_name $object]
        } else {
            lappend names {*}[lmap clock [get_clocks -quiet $object] { get_name $clock }]
        }
    }
    return $names
}

set clock_path_limits {}
rename set_max_transition ::timing_check_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        set limit [lindex $values 0]
        foreach name [clock_names [concat {*}[lrange $values 1 end]]] {
            if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $limit
            }
        }
    }
    uplevel 1 [list ::timing_check_set_max_transition {*}$args]
}

# Uncertainty between two named clocks is left out, since it can only add to
# that of each clock. As in the timer, the last setting of a clock holds.
set clock_uncertainty {}
rename set_clock_uncertainty ::timing_check_set_clock_uncertainty
proc set_clock_uncertainty {args} {
    if {![llength [lsearch -all -regexp $args {^-(rise_|fall_)?(from|to)$}]]} {
        set values [lsearch -all -inline -not -glob $args -*]
        set checks {}
        foreach check {setup hold} {
            if {"-$check" in $args} {
                lappend checks $check
            }
        }
        if {![llength $checks]} {
            set checks {setup hold}
        }
        foreach name [clock_names [concat {*}[lrange $values 1 end]]] {
            foreach check $checks {
                dict set ::clock_uncertainty [list $name $check] [lindex $values 0]
            }
        }
    }
    uplevel 1 [list ::timing_check_set_clock_uncertainty {*}$args]
}

# Only derates on the whole design count, as those on named cells narrow it.
set timing_derates {}
rename set_timing_derate ::timing_check_set_timing_derate
proc set_timing_derate {args} {
    set values [lsearch -all -inline -not -glob $args -*]
    if {[llength $values] == 1} {
        set kinds {}
        foreach kind {cell_delay net_delay} {
            if {"-$kind" in $args} {
                lappend kinds $kind
            }
        }
        if {![llength $kinds]} {
            set kinds {cell_delay net_delay}
        }
        foreach side {early late} {
            if {"-$side" in $args} {
                foreach kind $kinds {
                    dict set ::timing_derates [list $side $kind] [lindex $values 0]
                }
            }
        }
    }
    uplevel 1 [list ::timing_check_set_timing_derate {*}$args]
}

set ::clock_tree_built 1
read_sdc [lindex [input_files TIMING_SDC] 0]
foreach command {set_max_transition set_clock_uncertainty set_timing_derate} {
    rename $command {}
    rename ::timing_check_$command $command
}

set handle [open $out/margins.tsv w]
puts $handle "margin\tobject\tvalue"
foreach clock [all_clocks] {
    foreach check {setup hold} {
        set key [list [get_name $clock] $check]
        set value [expr {[dict exists $clock_uncertainty $key] ? [dict get $clock_uncertainty $key] : "none"}]
        puts $handle "uncertainty_$check\t[get_name $clock]\t$value"
    }
}
foreach side {early late} {
    foreach kind {cell_delay net_delay} {
        set key [list $side $kind]
        set value [expr {[dict exists $timing_derates $key] ? [dict get $timing_derates $key] : "none"}]
        puts $handle "derate_$side\t$kind\t$value"
    }
}
close $handle

set_propagated_clock [all_clocks]
read_parasitics

# Mode ports as the constraints leave them, for the log
foreach port {scan_en test_mode} {
    foreach object [get_ports -quiet $port] {
        report_constant $object
    }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
proc picoseconds {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

set slack [list $mode $corner \
    [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]] \
    [picoseconds [sta::worst_slack_cmd min]] [picoseconds [sta::total_negative_slack_cmd min]]]
set from {}

# A session held to the paths from named ports judges only those. Every
# endpoint's worst path is read, for the negative total as well.
proc slack_from {ports check} {
    set worst ""
    set total 0.0
    set paths [find_timing_paths -from $ports -path_delay $check \
                   -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        set value [$path slack]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
        if {$value < 0} {
            set total [expr {$total + $value}]
        }
    }
    if {$worst eq ""} {
        error "no timed path from [get_full_name $ports]"
    }
    return [list [llength $paths] [picoseconds $worst] [picoseconds $total]]
}

if {[info exists ::env(TIMING_FROM)] && [string trim $::env(TIMING_FROM)] ne ""} {
    set from [get_ports [string trim $::env(TIMING_FROM)]]
    lassign [slack_from $from max] setup_ends setup_wns setup_tns
    lassign [slack_from $from min] hold_ends hold_wns hold_tns
    set slack [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts "paths from [get_full_name $from]: $setup_ends setup and $hold_ends hold endpoints"
}

with_output_to_variable report {
    if {[llength $from]} {
        report_checks -from $from -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
        report_checks -from $from -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
    } else {
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
    }
}
set handle [open $out/paths.rpt w]
puts $handle $report
close $handle

# -----------------------------------------------------------------------------
# Paths between clocks
# -----------------------------------------------------------------------------
# Worst setup and hold from each clock to each other clock, such as the
# control registers' paths into the core bridge (ctrl_clk to clk).
set handle [open $out/clock_pairs.tsv w]
puts $handle "check\tfrom\tto\tslack_ps\tstartpoint\tendpoint"
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from eq $to} continue
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -from $from -to $to -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            puts $handle [join [list $check [get_name $from] [get_name $to] [picoseconds [$end slack]] \
                [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]] \t]
        }
    }
}
close $handle

# Worst setup and hold from the control registers into the core bridge's,
# which in shift share one clock through the divider's bypass
set handle [open $out/bridge_paths.tsv w]
puts $handle "check\tslack_ps\tstartpoint\tendpoint"
set bridge_from [get_pins -quiet -hierarchical u_register_block.*/CLK]
set bridge_to   [get_pins -quiet -hierarchical u_core_bridge.*/D]
if {![llength $bridge_from] || ![llength $bridge_to]} {
    error "no register of u_register_block or u_core_bridge for the bridge paths"
}
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from $bridge_from -to $bridge_to -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no $check path from u_register_block into u_core_bridge"
    }
    set end [lindex $ends 0]
    puts $handle [join [list $check [picoseconds [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
}
close $handle

# -----------------------------------------------------------------------------
# Boundary paths
# -----------------------------------------------------------------------------
# Worst setup and hold paths through the pins of the hardened blocks, which
# neither level's own timing sees whole.
set boundary_pins {}
foreach instance $blocks {
    lappend boundary_pins {*}[get_pins $instance/*]
}

set handle [open $out/boundary_paths.tsv w]
puts $handle "check\tslack_ps\tstartpoint\tendpoint"
if {[llength $boundary_pins]} {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $boundary_pins -path_delay $side \
            -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
        foreach end [lrange $ends 0 9] {
            puts $handle [join [list $check [picoseconds [$end slack]] \
                [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]] \t]
        }
    }
}
close $handle

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------
# Every pin that the clocks reach, from their sources through buffers, gates
# and muxes to the register and macro clock pins and forwarded clock ports.
# Pins below the divider's select cell belong to the divided tree, which
# carries ctrl_clk in func and clk through the bypass in shift.
set divided_root ""
if {[info exists ::env(TIMING_DIVIDED_ROOT)]} {
    set divided_root [string trim $::env(TIMING_DIVIDED_ROOT)]
}

set handle [open $out/clock_slews.tsv w]
puts $handle "pin\tclocks\tslew_ps\tlimit_ps"
set seen [dict create]
set divided_pins [dict create]
set frontier {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        foreach source [$clock sources] {
            lappend frontier [list $source 0]
        }
    }
}
while {[llength $frontier]} {
    set next_frontier {}
    foreach entry $frontier {
        lassign $entry pin divided
        set pin_name [get_full_name $pin]
        if {$pin_name eq $divided_root} {
            set divided 1
        }
        if {$divided} {
            dict set divided_pins $pin_name 1
        }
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
                lappend next_frontier [list $load $divided]
            }
        }
        $edges finish
    }
    set frontier $next_frontier
}
close $handle

if {$divided_root ne "" && ![dict exists $seen $divided_root]} {
    error "the divided clock root $divided_root is not on a clock network"
}

# -----------------------------------------------------------------------------
# Clock arrivals at the sinks
# -----------------------------------------------------------------------------
# Arrival of the register's active edge, counted from the clock's ideal edge,
# so that a generated clock's own arrival includes its source latency. A sink
# is listed under every clock that arrives at it, which need not be the clock
# that all_registers names: in func, clk names the control registers through
# the divider's register, but only ctrl_clk arrives there.
proc clock_arrivals {pin mark} {
    set arrivals [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name edge]} continue
                if {$edge ne $mark} continue
                set edge_time [[lindex [get_clocks $name] 0] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                set time [expr {[$path arrival] - $edge_time}]
                if {![dict exists $arrivals $name $side]
                    || ($side eq "max" ? $time > [dict get $arrivals $name $side]
                                       : $time < [dict get $arrivals $name $side])} {
                    dict set arrivals $name $side $time
                }
            }
            $paths finish
        }
    }
    return $arrivals
}

proc block_of {name} {
    set head [lindex [split $name /] 0]
    return [expr {$head in $::blocks && [string first / $name] > 0 ? $head : "-"}]
}

set listed [dict create]
set listed_pins [dict create]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    foreach {option mark} {-rise_clock ^ -fall_clock v} {
        foreach pin [all_registers -clock_pins $option $clock] {
            dict lappend listed [list [get_full_name $pin] $mark] [get_name $clock]
            dict set listed_pins [list [get_full_name $pin] $mark] $pin
        }
    }
}

set handle [open $out/arrivals.tsv w]
puts $handle "pin\tclock\tkind\tblock\ttree\tearly_ps\tlate_ps"
set sinks 0
dict for {key names} $listed {
    lassign $key pin_name mark
    set pin [dict get $listed_pins $key]
    set instance [$pin instance]
    if {[get_property $instance is_clock_gate]} continue
    set kind [expr {[get_property $instance is_memory] ? "memory" : "register"}]
    set tree [expr {[dict exists $divided_pins $pin_name] ? "divided" : "core"}]
    set arrivals [clock_arrivals $pin $mark]
    if {![dict size $arrivals]} {
        set names [join [lsort -unique $names] ,]
        puts $handle [join [list $pin_name $names $kind [block_of $pin_name] $tree none none] \t]
    }
    dict for {name times} $arrivals {
        set early [expr {[dict exists $times min] ? [picoseconds [dict get $times min]] : "none"}]
        set late  [expr {[dict exists $times max] ? [picoseconds [dict get $times max]] : "none"}]
        puts $handle [join [list $pin_name $name $kind [block_of $pin_name] $tree $early $late] \t]
    }
    incr sinks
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
