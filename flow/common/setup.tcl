# =============================================================================
# setup.tcl : libraries, checkpoints and checks of layout stages
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
proc read_libraries {{corner slow}} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, from the clock tree on, so that setup
# and hold are repaired together. Views for another level are never written
# from such a session.
proc read_corner_libraries {} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A query that finds nothing is only a warning to the timer. The stages stop
# on it instead, pattern by pattern, so that no constraint silently loses a
# part of its objects.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc checked_query {query args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {![llength [::unchecked_$query -quiet {*}$options $pattern]]} {
                error "$query $pattern matches nothing"
            }
        }
    }
    return [::unchecked_$query {*}$args]
}

proc read_constraints {file} {
    foreach query $::strict_queries {
        rename $query ::unchecked_$query
        interp alias {} ::$query {} checked_query $query
    }
    set failed [catch {read_sdc $file} message]
    foreach query $::strict_queries {
        interp alias {} ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# Repair from the clock tree on leaves scan shift free, so that the enable
# gets a buffer tree and the chains' short paths from QN to SI get hold
# repair at the core clock's period. Sign-off holds the enable by case
# analysis in each mode.
proc free_scan_enable {port budget} {
    set enable [get_ports $port]
    unset_case_analysis $enable
    set_input_delay {*}[at_mean_arrival clk] -max $budget $enable
    set_input_delay {*}[at_mean_arrival clk] -min 0       $enable
}

# Unconstrained endpoints, unclocked registers, loops and missing port delays
# end the stage.
proc check_constraints {} {
    with_output_to_variable report { check_setup -verbose }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_setup found gaps in the constraints"
    }
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------
proc stage_open {stage {corners slow}} {
    if {[llength $corners] == 1} {
        read_libraries $corners
    } else {
        read_corner_libraries
    }
    read_db $::build_dir/$stage.odb
    read_constraints $::sdc_file
    source $::platform_dir/setRC.tcl
}

# Parasitics of the sign-off's extraction for both corners: the routed
# design goes out as DEF, since OpenROAD can't read this database.
proc read_signoff_parasitics {name lefs} {
    set def $::build_dir/extract/$name.def
    set spef $::build_dir/extract/$name.spef
    file mkdir $::build_dir/extract
    write_def $def
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl \
                    > $::build_dir/extract/$name.log 2>@1} message]} {
        error "extraction of $def failed, see $::build_dir/extract/$name.log"
    }
    set scenes [sta::scenes]
    if {[llength $scenes] == 1} {
        read_spef $spef
    } else {
        foreach scene $scenes {
            read_spef -corner [$scene name] $spef
        }
    }
}

# Hold repair on annotated parasitics. The cells that the repair leaves as
# they were keep their places, and the changed nets are routed again.
proc repair_hold_on_routes {} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    run_hook hold_repair
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer
}

proc stage_close {stage} {
    write_db $::build_dir/$stage.odb
}

proc run_hook {stage} {
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        set hook $::env(LAYOUT_HOOKS)/$stage.tcl
        if {[file exists $hook]} {
            source $hook
        }
    }
}

# Placement status of the registers in a slot list of the slice placement
proc set_slice_status {slots status} {
    set block [ord::get_db_block]
    set handle [open $slots]
    gets $handle
    set count 0
    while {[gets $handle line] >= 0} {
        set name [lindex [split $line \t] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "slice register $name is gone"
        }
        $inst setPlacementStatus $status
        incr count
    }
    close $handle
    return $count
}

# -----------------------------------------------------------------------------
# Timing summary
# -----------------------------------------------------------------------------
# Tree, slack at each corner and the worst paths, at the end of a stage
proc report_stage_timing {file} {
    set report [open $file w]
    set corners [lmap scene [sta::scenes] { $scene name }]
    foreach corner $corners {
        foreach command [list "report_clock_latency -scenes $corner -digits 1" \
                              "report_clock_skew -scenes $corner -digits 1" \
                              "report_clock_skew -hold -scenes $corner -digits 1"] {
            with_output_to_variable text $command
            puts $report "$corner: $command\n$text"
        }
    }
    foreach command {
        {report_wns -digits 1}
        {report_tns -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -min -digits 1}
        {report_design_area}
    } {
        with_output_to_variable text $command
        puts $report $text
    }
    foreach corner $corners {
        foreach delay {max min} {
            with_output_to_variable text \
                "report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1"
            puts $report "$corner $delay [string trim $text]"
        }
    }
    foreach delay {max min} {
        with_output_to_variable text "report_checks -path_delay $delay -group_path_count 10 \
            -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1"
        puts $report $text
    }
    close $report
}

# Worst setup and hold of each corner in the log, for the run records
proc print_worst_slacks {label} {
    set mode [string trimleft [file extension [file rootname $::sdc_file]] .]
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%s %s %s: worst setup %+.1f ps, worst hold %+.1f ps" \
                  $label $mode [$scene name] $setup $hold]
    }
}

# -----------------------------------------------------------------------------
# Physical checks
# -----------------------------------------------------------------------------
# Markers in a report of the router's checker; a report that has lines but
# no marker is taken as unreadable.
proc routing_violations {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type} $text]
    if {!$count && [string trim $text] ne ""} {
        error "$report holds no violation markers that can be counted"
    }
    return $count
}

# Every supply pin of every instance on a supply net of its own kind.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
}

# Macros fixed, inside the core and clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            puts "macro not fixed: $name"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro outside the core: $name"
            incr faults
        }
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "macros overlap: $name $other"
                incr faults
            }
        }
        lappend boxes $name $corners
    }
    if {$faults} {
        error "$faults illegal macros"
    }
    return [expr {[llength $boxes] / 2}]
}
