# =============================================================================
# abstract.tcl : top LEF abstract and timing view
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

set corner $::env(TOP_VIEW_CORNER)

# -----------------------------------------------------------------------------
# One corner
# -----------------------------------------------------------------------------
# Only this corner's Liberty is loaded, with the tile's view of the same
# corner. With several corners in one session the fast view takes the slow
# clock-to-output, which hides hold at the next level.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(TOP_BLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
foreach lib $::env(TOP_MACRO_LIBS) {
    read_liberty $lib
}
read_liberty $::env(TILE_BUILD)/$::env(TILE_DESIGN).$corner.lib
read_db $build_dir/finish.odb

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The view is written from the functional constraints without the driving
# cell on the inputs, which the model would otherwise count into every input
# arc, the clock's among them.
set view_sdc $build_dir/views/$design.$corner.sdc
file mkdir [file dirname $view_sdc]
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

set ::clock_tree_built 1
read_constraints $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Parasitics and views
# -----------------------------------------------------------------------------
run_hook routed_parasitics
write_timing_model -library_name ${design}_$corner $build_dir/$design.$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
