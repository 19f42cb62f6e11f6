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
set core_utilization 0.58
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
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density    0.66
