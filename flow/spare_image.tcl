# =============================================================================
# spare_image.tcl : placement with the spare cell islands marked
# =============================================================================

# In the window session a Tcl error leaves the tool waiting, so every error
# ends it with status 1 instead.
if {[catch {

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Islands
# -----------------------------------------------------------------------------
set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> island]} continue
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    dict lappend islands $island [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![dict size $islands]} {
    error "no spare cell in $::env(IMAGE_DEF)"
}
dict for {island points} $islands {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    add_label -position [list $x [expr {$y + $::env(IMAGE_LABEL_OFFSET)}]] -anchor center \
        -color yellow -size $::env(IMAGE_LABEL_SIZE) $island
}
puts "[dict size $islands] islands"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
set die  [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_OUT)

} message]} {
    puts stderr "spare_image.tcl: $message"
    exit 1
}
exit
