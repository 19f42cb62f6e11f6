# =============================================================================
# hold_paths.tcl : worst hold paths under flow or sign-off conditions
# =============================================================================
# HOLD_SIDE is flow (the routed repair's session of release 1.0), stage (the
# hold stages' session) or signoff (a sign-off run's session, from its folder).
# The flow side extracts in the hook routed_parasitics under LAYOUT_HOOKS.

set side   $::env(HOLD_SIDE)
set level  $::env(HOLD_LEVEL)
set count  $::env(HOLD_COUNT)
set output $::env(HOLD_OUT)

# Cut resistances of the sign-off's extraction, in ohm
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
if {$side eq "flow"} {
    # The routed stages' own timing: both corners in one session, scan shift
    # free, and the flow's extraction of the final database
    source flow/common/setup.tcl
    set ::clock_tree_built 1
    if {$level eq "tile"} {
        source flow/tile/settings.tcl
        stage_open finish {slow fast}
        set_propagated_clock [all_clocks]
        free_scan_enable $scan_enable $scan_budget
    } else {
        source flow/top/setup.tcl
        source flow/top/settings.tcl
        top_stage_open finish {slow fast}
        set_propagated_clock [all_clocks]
        cover_shift_mode
    }
    if {[info exists ::env(HOLD_CUTS)] && $::env(HOLD_CUTS)} {
        dict for {layer ohms} $cut_resistance {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    if {[info exists ::env(HOLD_SPEF_FAST)]} {
        read_spef -corner slow $::env(HOLD_SPEF_SLOW)
        read_spef -corner fast $::env(HOLD_SPEF_FAST)
    } else {
        set hook $::env(LAYOUT_HOOKS)/routed_parasitics.tcl
        if {![file exists $hook]} {
            error "$hook is missing"
        }
        run_hook routed_parasitics
    }
    set corner_option [list -scenes fast]
} elseif {$side eq "stage"} {
    # The hold stages' timing: one mode at the fast corner, on parasitics of
    # the sign-off's extraction of the final database
    source flow/common/setup.tcl
    set ::clock_tree_built 1
    set mode $::env(HOLD_MODE)
    set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS)]
    if {$level eq "tile"} {
        source flow/tile/settings.tcl
        read_libraries fast
    } else {
        source flow/top/setup.tcl
        source flow/top/settings.tcl
        read_top_views fast
        lappend lefs {*}$::env(TOP_BLOCK_LEFS)
    }
    read_db $build_dir/finish.odb
    source $platform_dir/setRC.tcl
    set build_dir [file dirname $output]
    read_signoff_parasitics [file rootname [file tail $output]] $lefs
    read_constraints [file rootname [file rootname $sdc_file]].$mode.sdc
    set_propagated_clock [all_clocks]
    set corner_option {}
} else {
    # The sign-off's session of one mode at the fast corner, from its own
    # libraries, layout and parasitics
    set folder $::env(HOLD_SIGNOFF_DIR)
    set mode   $::env(HOLD_MODE)
    set script [open $folder/timing/$mode/FF/sta.tcl]
    set text [read $script]
    close $script
    foreach name {libs sdc} {
        if {![regexp -line "^set ::so::$name (\\\[list .*\\\])\$" $text -> value]} {
            error "$folder/timing/$mode/FF/sta.tcl names no $name"
        }
        set $name [subst $value]
    }
    foreach lib $libs {
        if {![file exists $lib] && [regexp {/build/(.*)$} $lib -> tail]} {
            set lib build/$tail
        }
        read_liberty $lib
    }
    if {[file exists $folder/layout/final.odb]} {
        read_db $folder/layout/final.odb
    } else {
        # A partial run keeps no database: the DEF that it read instead
        foreach lef $::env(HOLD_LEFS) {
            read_lef $lef
        }
        read_def $::env(HOLD_DEF)
    }
    read_spef $folder/parasitics/FF.spef
    set ::env(SIGNOFF_MODE)   $mode
    set ::env(SIGNOFF_CORNER) FF
    set ::env(SIGNOFF_ROLE)   fast
    set ::clock_tree_built 1
    # A session copied from another clone reads the same constraints here
    foreach file $sdc {
        if {![file exists $file]} {
            set file constraints/[file tail $file]
        }
        source $file
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set corner_option {}
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
set report_options [list -path_delay min -format full -digits 5 -fields {input_pin} {*}$corner_option]
file delete $output
if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
    set list [open $::env(HOLD_ENDPOINTS)]
    set endpoints [split [string trim [read $list]] \n]
    close $list
    foreach endpoint $endpoints {
        set pins [sta::find_pin $endpoint]
        if {$pins eq "NULL" || $pins eq ""} {
            set pins [get_ports -quiet $endpoint]
        }
        if {$pins eq "NULL" || ![llength $pins]} {
            error "endpoint $endpoint is not in the design"
        }
        sta::redirect_file_append_begin $output
        report_checks {*}$report_options -to $pins -endpoint_path_count 1
        sta::redirect_file_end
    }
} else {
    sta::redirect_file_begin $output
    report_checks {*}$report_options -group_path_count $count -endpoint_path_count 1
    sta::redirect_file_end
}
puts "hold paths written to $output"
