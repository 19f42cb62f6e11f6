# =============================================================================
# power_grid.tcl : refit tile taps, rails and straps
# =============================================================================

source flow/common/setup.tcl
source flow/tile/settings.tcl

stage_open pins

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# The tap cell also closes the row ends. At 25 um every cell lies within
# the 30 um that the wells allow from a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
# Rails on M1 with M2 over them for current, vertical M5 straps, and M6 straps
# that are the tile's supply pins, where the top joins them from M7 above.
# At the placed tile's estimate of 110 mW (TT, 0.1 input activity), about
# 0.1 mA per um of M5 strap, the rails drop about 1 mV between M5 straps
# 10.8 um apart and the M5 straps 1.4 mV between M6 straps 5.4 um apart.
# That is under half of the tile's 1% share (6.3 mV), and the M5 straps take
# under 4% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
    -offset $strap_m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_supplies
check_macros

set block [ord::get_db_block]
foreach net {VDD VSS} {
    if {![llength [[$block findNet $net] getSWires]]} {
        error "$net has no grid"
    }
    check_power_grid -net $net
}

run_hook power_grid

stage_close power_grid
