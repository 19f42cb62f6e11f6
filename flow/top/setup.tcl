# =============================================================================
# setup.tcl : views, checkpoints and checks of the top's stages
# =============================================================================

source flow/common/setup.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The standard cells come first, so that their Liberty sets the units before
# the SRAM views, which are in ns.
proc read_top_views {{corner slow}} {
    read_libraries $corner
    foreach lef $::env(TOP_BLOCK_LEFS) {
        read_lef $lef
    }
    set views [expr {$corner eq "fast" ? "TOP_FAST_BLOCK_LIBS" : "TOP_BLOCK_LIBS"}]
    foreach lib $::env($views) {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, from the clock tree on. The SRAMs
# have one view, which serves both corners.
proc read_top_corner_views {} {
    read_corner_libraries
    foreach lef $::env(TOP_BLOCK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(TOP_BLOCK_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(TOP_FAST_BLOCK_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc top_stage_open {stage {corners slow}} {
    if {[llength $corners] == 1} {
        read_top_views $corners
    } else {
        read_top_corner_views
    }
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

# -----------------------------------------------------------------------------
# Clock tree queries
# -----------------------------------------------------------------------------
# Centre of a pin in microns
proc pin_centre {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock net [$net getName] has no driver"
}

# Leaf nets of a tree: nets that reach register clock pins, found through
# the buffers below the root.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The repairs from the clock tree on run in the functional mode and also
# cover scan shift. The scan enable stays free, as in the tile, so that it
# gets a buffer tree and the chains get hold repair. It is constant in the
# functional mode and changes only between shift and capture, at the 10 ns
# shift clock, and its paths into the tiles' own enable trees take over one
# core period, so they get four. In shift and capture the divider is
# bypassed, and the bypass delay matches the divider's latency only within
# half a delay buffer and at the slow corner, so paths from the control
# registers into the core clock's registers keep that much more hold.
proc cover_shift_mode {} {
    free_scan_enable $::scan_enable $::scan_budget
    set enable [get_ports $::scan_enable]
    set_multicycle_path 4 -setup -start -from $enable
    set_multicycle_path 3 -hold  -start -from $enable
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::shift_hold_margin}] \
        -from [get_clocks ctrl_clk] -to [get_clocks clk]
}
