# =============================================================================
# global_place.tcl : timing-driven placement around the slice columns
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

stage_open slice_place

set_routing_layers -signal $min_layer-$max_layer
set_dont_use $::env(LAYOUT_DONT_USE)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The slice registers are locked, so the rest of the logic settles around them.
global_placement -timing_driven -density $place_density

# Slice registers go back to placed, so that later repairs may size them and
# legalization may nudge them off their slots.
set slots [open $build_dir/slice_slots.tsv]
set block [ord::get_db_block]
gets $slots
while {[gets $slots line] >= 0} {
    [$block findInst [lindex [split $line \t] 0]] setPlacementStatus PLACED
}
close $slots

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# The placer leaves clock nets out, so a gate can land far from the registers
# that it drives (115 um for one lane stage). Each gate moves to the centre
# of its registers, where the tree behind it starts, and legalization later
# finds it a site.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {!$loads} {
        error "clock gate [$inst getName] drives nothing"
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$sum_x / $loads - $width / 2}] [expr {$sum_y / $loads - $height / 2}]
    incr moved
}
puts "moved $moved clock gates to their registers"

estimate_parasitics -placement

run_hook global_place

stage_close global_place
