# =============================================================================
# slice_place.tcl : bit-sliced register columns of the state ring
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

stage_open scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    format %.4f [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Rows, fixed cells and registers for the column plan
# -----------------------------------------------------------------------------
set plan_inputs $build_dir/slice_inputs.tsv
set out [open $plan_inputs w]

set core [$block getCoreArea]
puts $out [join [list core [microns [$core xMin]] [microns [$core yMin]] \
                          [microns [$core xMax]] [microns [$core yMax]]] \t]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out [join [list row [microns [$box yMin]] [$row getOrient] \
                             [microns [$box xMin]] [microns [$box xMax]] \
                             [microns [[$row getSite] getWidth]]] \t]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        puts $out [join [list fixed [microns [$box xMin]] [microns [$box yMin]] \
                                   [microns [$box xMax]] [microns [$box yMax]]] \t]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        puts $out [join [list register [$inst getName] [$master getName] \
                                      [microns [$master getWidth]]] \t]
    }
}
close $out

# -----------------------------------------------------------------------------
# Column plan
# -----------------------------------------------------------------------------
set plan_commands $build_dir/slice_commands.tcl
exec $::env(PYTHON) flow/slice_place.py --inputs $plan_inputs \
    --aliases $::env(TILE_REGISTER_ALIASES) \
    --commands $plan_commands --slots $build_dir/slice_slots.tsv \
    --report $report_dir/slice_plan.rpt >@ stdout 2>@ stderr
source $plan_commands

check_supplies

run_hook slice_place

stage_close slice_place
