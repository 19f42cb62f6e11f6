# =============================================================================
# setup.tcl : libraries, checkpoints and checks of layout stages
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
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
proc stage_open {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_constraints $::sdc_file
    source $::platform_dir/setRC.tcl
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

# -----------------------------------------------------------------------------
# Physical checks
# -----------------------------------------------------------------------------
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
