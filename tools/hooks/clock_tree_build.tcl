# =============================================================================
# clock_tree_build.tcl : laypnr clock tree of the tile
# =============================================================================

# The skew is bounded so that the builder spends none of the tile's 80 ps
# on data paths, which leaves half of it to routing and to the top.
clock_tree_synthesis -root_buf $::clock_root -buf_list $::clock_buffers \
    -max_skew $::clock_max_skew
