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
# head column and the spine. M7 straps cross the tiles' M6 supply pins. The
# M8 and M9 mesh carries the current from the bumps, whose pads sit on the
# M9 straps of their own net every feed pitch. Each column of bumps has one
# M9 strap, so that strap is twice the width of the M8 straps, which carry no
# signal and stand at a short pitch.
set mesh_spacing_m8 [expr {$mesh_pitch_m8 / 2 - $mesh_width}]
set mesh_spacing_m9 [expr {$feed_pitch / 2 - $feed_strap_width}]
set mesh_offset_m8  [expr {$mesh_pitch_m8 / 4 - $mesh_width / 2}]
# The M9 pattern starts half a feed pitch from the core's west edge, which
# puts a bump column of VSS and one of VDD within 10 um of the east material
# tables on this outline. Started a quarter pitch in, the east tables lay
# 21 um from the nearest VSS bump and dropped 2.4% on VSS.
set mesh_offset_m9  [expr {$feed_pitch / 2 - $feed_strap_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width}] -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
    -spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}] -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
    -spacing [expr {$strap_m7_pitch / 2 - $strap_m7_width}] -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch_m8 \
    -spacing $mesh_spacing_m8 -offset $mesh_offset_m8
add_pdn_stripe -grid core -layer M9 -width $feed_strap_width -pitch $feed_pitch \
    -spacing $mesh_spacing_m9 -offset $mesh_offset_m9

# Between the bump columns each net gets a narrower M9 strap of its own, a
# quarter pitch from its bump column towards the other net's, so that every
# point of the spine has both nets within a quarter pitch on M9. With one
# strap a net every half pitch, the east tables of the narrower outline lay
# 21 um from the nearest VSS strap and dropped 3.3%.
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $feed_pitch -nets VSS \
    -offset [expr {$mesh_offset_m9 + $feed_pitch / 4 + ($feed_strap_width - $mesh_width) / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $feed_pitch -nets VDD \
    -offset [expr {$mesh_offset_m9 + 3 * $feed_pitch / 4 + ($feed_strap_width - $mesh_width) / 2}]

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
# Each SRAM draws its current through thin M4 pins, so it gets M5 and M7
# straps of its own at a short pitch. The banks keep the core's M6 straps,
# because the feeder buses cross them on M6.
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $halo
add_pdn_stripe -grid banks -layer M5 -width $memory_m5_width -pitch $memory_m5_pitch \
    -spacing [expr {$memory_m5_pitch / 2 - $memory_m5_width}] -offset $memory_m5_offset
add_pdn_stripe -grid banks -layer M7 -width $memory_m7_width -pitch $memory_m7_pitch \
    -spacing [expr {$memory_m7_pitch / 2 - $memory_m7_width}] -offset $memory_m7_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch {0.078 0.078}

# A material table is 6 um tall, so one core M6 strap of each net would cross
# it. It takes M6 straps of its own and wider M5 straps, whose vias to M6
# hold four cuts, because most of its current leaves M5 near its middle.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $table_master -halo $halo
add_pdn_stripe -grid tables -layer M5 -width $table_m5_width -pitch $memory_m5_pitch \
    -spacing [expr {$memory_m5_pitch / 2 - $table_m5_width}] -offset $memory_m5_offset
add_pdn_stripe -grid tables -layer M6 -width $table_m6_width -pitch $table_m6_pitch \
    -spacing [expr {$table_m6_pitch / 2 - $table_m6_width}] -offset $table_m6_offset
add_pdn_stripe -grid tables -layer M7 -width $memory_m7_width -pitch $memory_m7_pitch \
    -spacing [expr {$memory_m7_pitch / 2 - $memory_m7_width}] -offset $memory_m7_offset
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tables -layers {M7 M8} -cut_pitch {0.078 0.078}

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
