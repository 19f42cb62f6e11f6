# =============================================================================
# slice_image.tcl : tile placement with the slice registers highlighted
# =============================================================================

# In the window session a Tcl error leaves the tool waiting, so every error
# ends it with status 1 instead.
if {[catch {

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Slice registers
# -----------------------------------------------------------------------------
set handle [open $::env(IMAGE_SLOTS)]
gets $handle
set count 0
while {[gets $handle line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {[$block findInst $name] eq "NULL"} {
        error "slice register $name is not in $::env(IMAGE_DEF)"
    }
    gui::highlight_inst $name 0
    incr count
}
close $handle
if {!$count} {
    error "$::env(IMAGE_SLOTS) lists no register"
}
puts "$count slice registers"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_OUT)

} message]} {
    puts stderr "slice_image.tcl: $message"
    exit 1
}
exit
