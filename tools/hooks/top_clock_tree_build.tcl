# =============================================================================
# top_clock_tree_build.tcl : laypnr register trees of the top
# =============================================================================

# Bounds on skew and on the slew at register clock pins
clock_tree_synthesis -clk_nets $::tree_nets -root_buf $::clock_root -buf_list $::clock_buffers \
    -max_skew $::clock_max_skew -max_slew $::clock_max_slew \
    -distance_between_buffers $::clock_buffer_distance
