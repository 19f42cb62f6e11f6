# =============================================================================
# settings.tcl : refit tile layout settings by stage
# =============================================================================

set design           $::env(TILE_DESIGN)
set build_dir        $::env(TILE_BUILD)
set netlist          $::env(TILE_NETLIST)
set sdc_file         $::env(TILE_SDC)
set report_dir       $build_dir/reports

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set site_name        asap7sc7p5t
# The netlist mapped to scan flops fills 54.15% of the core, because placement
# repair, the clock tree and hold buffers add about 7% to the cell area and
# the routed tile must land at or just under 58%. A core sized for 58% ended
# at 62%.
set core_utilization 0.5415
set core_aspect      0.91
set core_margin_x    1.08
set core_margin_y    1.08
set min_layer        M2
set max_layer        M6

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_layer        M5
set pin_edge         bottom
set pin_min_tracks   2

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set rail_width       0.018
set strap_m5_width   0.12
set strap_m5_pitch   10.8
set strap_m5_offset  2.7
set strap_m6_width   0.288
set strap_m6_pitch   5.4
set strap_m6_offset  1.35
set supply_pin_layer M6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains      4
set scan_enable      scan_en
set scan_budget      355.5
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density    0.66

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# One island: kind, master and count. ASAP7's delay cells are all fractional
# drives, which the layout's don't-use list bars, so a hold fix takes the
# pair of BUFx2.
set spare_island {
    flop   SDFHx1_ASAP7_75t_R   1
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    aoi22  AOI22x1_ASAP7_75t_R  1
    oai22  OAI22x1_ASAP7_75t_R  1
    xor2   XOR2x2_ASAP7_75t_R   1
    inv1   INVx1_ASAP7_75t_R    1
    inv2   INVx2_ASAP7_75t_R    1
    buf2   BUFx2_ASAP7_75t_R    2
    buf4   BUFx4_ASAP7_75t_R    1
    tielo  TIELOx1_ASAP7_75t_R  1
    tiehi  TIEHIx1_ASAP7_75t_R  1
}
# Five lines of islands over the core, every other one shifted by half a
# step, and more at the centres of the sequencer's and the covariance
# engine's registers
set spare_grid       {5 5}
set spare_clusters   {u_sequencer.* 4 u_cov.* 4}
set spare_radius     20.0
set spare_spacing    0.5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_min_layer  M4
set clock_wire_layer M5
set clock_root       BUFx12_ASAP7_75t_L
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew   40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set route_adjustment 0.25
set route_hold_margin 0

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
set hold_margin      7
set hold_rounds      3

# Fill of each threshold flavour, since a gap takes the implant of the cells
# beside it
set fill_cells       {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
