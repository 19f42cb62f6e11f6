# =============================================================================
# settings.tcl : top level layout settings by stage
# =============================================================================

set design           esker_trf
set build_dir        $::env(TOP_BUILD)
set netlist          $::env(TOP_NETLIST)
set sdc_file         $::env(TOP_SDC)
set report_dir       $build_dir/reports

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set site_name        asap7sc7p5t
set tile_master      refit_tile
set tile_count       8
set tile_columns     4
set bank_master      fakeram_256x64
set table_master     fakeram7_64x28
set edge_margin      5.0
set head_width       20.0
set channel_width    12.0
set spine_height     60.0
set memory_gap       16.2
set macro_clearance  2.16
set macro_stack_gap  1.08
set macro_halo       1.0
set track_allowance  0.1
set row_min_width    14.0
set min_layer        M2
set max_layer        M7

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_layer_h      M4
set pin_layer_v      M5
set pin_min_tracks   2
set pin_clearance    1.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set rail_width       0.018
set strap_m5_width   0.12
set strap_m5_pitch   5.4
set strap_m5_offset  0.3
set strap_m6_width   0.288
set strap_m6_pitch   5.4
set strap_m6_offset  0.513
set strap_m7_width   0.544
set strap_m7_pitch   10.8
set strap_m7_offset  2.0
set mesh_width       1.6
set mesh_pitch_m8    6.4
set feed_pitch       40.0
set feed_strap_width 3.2
set bump_size        16.0
set memory_m5_width  0.12
set memory_m5_pitch  1.08
set memory_m5_offset 0.3
set memory_m7_width  0.544
set memory_m7_pitch  4.32
set memory_m7_offset 0.8
set table_m5_width   0.216
set table_m6_width   0.288
set table_m6_pitch   2.7
set table_m6_offset  0.3
set tile_supply_layer M6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains      4
set scan_first_chain 32
set tile_chains      4
set scan_enable      scan_en
set async_inputs     {rst_n ctrl_rst_n}
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density    0.60

# Percent of the slew limit kept in hand on the test_mode repeaters, whose
# wires no routed repair sees. The routed slew at a repeater's input read
# 1.4% over the limit with no margin (run P31) and 7.2% over with 10%
# (run P41, 343 against 320 ps), as the clock tree moved the routes.
set test_mode_slew_margin 25

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# One island: kind, master and count
set spare_island {
    flop   SDFHx1_ASAP7_75t_R   1
    nand2  NAND2x1_ASAP7_75t_R  1
    nor2   NOR2x1_ASAP7_75t_R   1
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    xor2   XOR2x2_ASAP7_75t_R   1
    inv1   INVx1_ASAP7_75t_R    1
    inv2   INVx2_ASAP7_75t_R    1
    buf2   BUFx2_ASAP7_75t_R    1
    buf4   BUFx4_ASAP7_75t_R    1
    tielo  TIELOx1_ASAP7_75t_R  1
    tiehi  TIEHIx1_ASAP7_75t_R  1
}
# Units with islands at the centres of clusters of their registers. The
# parser and the register block have parts both in the head column and in
# the spine, so they get two each.
set spare_clusters {
    u_stream_parser.*    2
    u_track_dispatcher.* 1
    u_register_block.*   2
    u_result_collector.* 1
    u_output_repacker.*  1
}
set spare_radius     20.0
set spare_spacing    0.5

# Reach islands follow where logic cells lie farther than the reach from a
# spare NAND2, NOR2, inverter or flop, farthest first. The reach is 4 um
# inside the check's 40 um, because legalization and repair still move the
# cells. 35 islands of 10 spares keep within 2% of the placed cells.
set spare_reach        36.0
set spare_reach_kinds  {nand2 nor2 inv1,inv2 flop}
set spare_island_limit 35

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_min_layer  M6
set clock_wire_layer M5
set trunk_cell       BUFx16f_ASAP7_75t_SL
set trunk_step       120.0
set branch_step      100.0
set divider_tap_cell BUFx4_ASAP7_75t_L
set clock_root       BUFx12_ASAP7_75t_L
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew   30
set clock_max_slew   80
# Longest wire between two cells of a register tree. The placement estimate
# reads about 70 ps at the far leaves of a group spread over 250 um, where
# the routed tree reached 109 ps at SS.
set clock_buffer_distance 80

# Register groups of the core clock, first match wins
set clock_groups {
    framing   {u_stream_parser.state_q* u_stream_parser.tready_q*}
    input     {u_stream_parser.*}
    feeder    {u_track_dispatcher.* u_spine_feeder.*}
    collector {u_result_collector.*}
    output    {u_output_repacker.*}
    control   {*}
}

# Mean arrival of each group against the tiles' registers' mean, in ps
set group_offsets {
    framing    10
    input     -20
    feeder    -20
    collector   0
    output      0
    control     0
    divided    30
    memory    -40
}
set padding_cell     BUFx4_ASAP7_75t_L
set padding_limit    16
set padding_step     28
# A root that the tree builder leaves later than its target by more than
# half a padding step can no longer be padded to it, and clock_repair stops.
set padding_tolerance [expr {$padding_step / 2.0}]
set scan_budget      355.5
set hold_uncertainty 8
set shift_hold_margin 15

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment 0.20
set route_hold_margin 0
set eco_setup_margin 15
set port_buffer_cell BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
set hold_margin      6
set hold_rounds      3

# Fill of each threshold flavour, since a gap takes the implant of the cells
# beside it
set fill_cells       {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
