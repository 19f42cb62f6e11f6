# =============================================================================
# power_grid.tcl : top power mesh from M1 rails to M9 feed straps
# =============================================================================

source flow/top/setup.tcl
source flow/top/settings.tcl

top_stage_open pins

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 and M6 straps feed the rails of the
# head column and the spine, and M5 crosses the SRAMs, whose supply pins are
# on M4. M7 straps cross the tiles' M6 supply pins, and the M8 and M9 mesh
# carries the current from the feed points, which sit on the M9 straps of
# each net every feed pitch.
set mesh_spacing_m8 [expr {$feed_pitch / 4 - $mesh_width}]
set mesh_spacing_m9 [expr {$feed_pitch / 2 - $mesh_width}]
set mesh_offset     [expr {$feed_pitch / 4 - $mesh_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
    -spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}] -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
    -spacing [expr {$strap_m7_pitch / 2 - $strap_m7_width}] -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch [expr {$feed_pitch / 2}] \
    -spacing $mesh_spacing_m8 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $feed_pitch \
    -spacing $mesh_spacing_m9 -offset $mesh_offset

# Vias from V6 up take a cut pitch of their own, because the default arrays
# place the cuts closer than the spacing rules of those layers allow.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells [list $bank_master $table_master] -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo $halo
add_pdn_connect -grid tiles -layers [list $tile_supply_layer M7] -cut_pitch {0.078 0.078}

pdngen

check_power_grid -net VDD -floorplanning -error_file $report_dir/power_grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/power_grid_VSS.rpt

run_hook power_grid

stage_close power_grid
