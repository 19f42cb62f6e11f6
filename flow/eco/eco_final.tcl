# =============================================================================
# eco_final.tcl : timing stop and final views of an ECO
# =============================================================================

source flow/common/setup.tcl

set level $::env(ECO_LEVEL)
if {$level eq "top"} {
    source flow/top/setup.tcl
    source flow/top/settings.tcl
} else {
    source flow/tile/settings.tcl
}

# -----------------------------------------------------------------------------
# Timing stop
# -----------------------------------------------------------------------------
# The sign-off holds setup and hold to a slack of 0 in every mode at both
# corners, and so does the ECO. A session whose report is missing or holds
# no slack line counts as a miss, and so does a slack that no path gave.
set summary [open $report_dir/eco_timing.rpt w]
puts $summary [format "%-6s  %-6s  %12s  %12s  %s" mode corner "setup (ps)" "hold (ps)" verdict]
set failures {}
set endpoints {}
foreach mode $::env(ECO_MODES) {
    foreach corner {slow fast} {
        set file $report_dir/eco_timing_${mode}_$corner.rpt
        if {![file exists $file]} {
            error "timing stop: $file is missing"
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regexp -line {^slack \S+ \S+ setup (\S+) hold (\S+)$} $text -> setup hold]} {
            error "timing stop: $file holds no slack line"
        }
        set verdict met
        foreach {check slack delay} [list setup $setup max hold $hold min] {
            if {![string is double -strict $slack] || $slack < 0 || $slack > 1e6} {
                set verdict missed
                regexp "path $delay\n(.*?)\nend path $delay" $text -> path
                lappend failures "$mode $corner $check, slack $slack ps" $path
            }
        }
        puts $summary [format "%-6s  %-6s  %+12.1f  %+12.1f  %s" $mode $corner $setup $hold $verdict]
        foreach {- line} [regexp -all -inline -line {^endpoint (.*)$} $text] {
            lappend endpoints $line
        }
    }
}
puts $summary "\nrewired data inputs"
foreach line $endpoints {
    lassign $line mode corner pin - setup - hold
    puts $summary [format "%-6s  %-6s  %+12.1f  %+12.1f  %s" $mode $corner $setup $hold $pin]
}
close $summary

if {[llength $failures]} {
    puts "timing stop: the routed ECO misses [expr {[llength $failures] / 2}] checks"
    set handle [open $report_dir/eco_timing.rpt]
    puts [read $handle]
    close $handle
    foreach {label path} $failures {
        puts "failing path, $label:\n$path\n"
    }
    error "timing stop: no final view is written"
}
puts "timing stop: setup and hold met in every mode and corner"

# -----------------------------------------------------------------------------
# ECO database, DEF and netlist
# -----------------------------------------------------------------------------
if {$level eq "top"} {
    read_top_views slow
} else {
    read_libraries slow
}
read_db $build_dir/eco_route.odb
set physical_cells [lsort -unique [concat $tap_cell $fill_cells]]
write_def $build_dir/$design.final.def
write_verilog -remove_cells $physical_cells $build_dir/$design.final.v
write_db $build_dir/$design.final.odb
write_db $build_dir/finish.odb
