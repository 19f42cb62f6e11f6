# =============================================================================
# abstract.tcl : refit tile LEF abstract and timing view
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

set source_stage $::env(TILE_VIEW_SOURCE)
set corner       $::env(TILE_VIEW_CORNER)

# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------
# Only this corner's Liberty is loaded. With several corners in one session
# the fast view takes the slow clock-to-output, which hides hold at the top.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $build_dir/$source_stage.odb

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The view is written from the functional constraints without the driving
# cell on the inputs. The timing model would otherwise count the spine
# buffer's delay into every input arc, and the top adds its own driver.
set view_sdc $build_dir/views/$design.$corner.sdc
set input  [open $sdc_file]
set output [open $view_sdc w]
set dropped 0
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
if {!$dropped} {
    error "$sdc_file has no set_driving_cell line to leave out"
}

# Behind the tree the port delays take their reference pin from it.
set tree_built [expr {$source_stage ni {global_place scan_stitch}}]
set routed     [expr {$source_stage in {route finish}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints $view_sdc
source $platform_dir/setRC.tcl

# One view serves both of the top's modes, so scan shift is left free and
# the view keeps the arcs of scan_en and scan_in.
free_scan_enable $scan_enable $scan_budget

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    run_hook routed_parasitics
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $build_dir/$design.$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# -----------------------------------------------------------------------------
# Mean insertion
# -----------------------------------------------------------------------------
# The top balances its own registers to the tile's registers, whose mean
# arrival from the clock pin the timing view does not give: its clock tree
# paths are the earliest and the latest register only.
if {$corner eq "slow" && $tree_built} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "no register clock pin has an arrival"
    }
    set handle [open $build_dir/$design.insertion w]
    puts $handle [format "%.1f" [expr {$sum / $count}]]
    close $handle
    puts [format "mean register insertion %.1f ps over %d registers" [expr {$sum / $count}] $count]
}
