# =============================================================================
# layout_image.tcl : picture of a routed layout from its DEF
# =============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply straps hide the cells and the signal wires at this size.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_OUT)
