# =============================================================================
# refit_tile.func.sdc : refit tile, functional mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
set core_period 888.8
create_clock -name clk -period $core_period [get_ports clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds scan shift off, which closes the scan inputs of the
# flops and leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Clock edges stay in the lower part of the characterized range of the
# register and SRAM clock pins.
set_max_transition -clock_path 100 [all_clocks]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------
# Spine feeders and the top's capture registers, as on the top's own ports.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# The tile's data and control ports are registered on both sides of the
# boundary: by the spine feeders and capture registers at the top, and by
# registers next to the pin edge in the tile. The spine wire between them is
# the long part, so the outside takes 60% of the period and the tile keeps
# 355 ps for one buffer and the wire from its pin to the register.
set boundary_budget [expr {0.60 * $core_period}]

# Read data come from the stub bank and material table macros in the spine,
# whose clock-to-output (218 ps, 240 ps with the typical-only derate) and
# wire to the pin take 45% of the period.
set macro_read_budget [expr {0.45 * $core_period}]

# -----------------------------------------------------------------------------
# Track input (trk) and result (res)
# -----------------------------------------------------------------------------
set track_in [get_ports {trk_valid trk_last trk_data[*]}]
set_input_delay  {*}$core_edge -max $boundary_budget $track_in
set_input_delay  {*}$core_edge -min 0                $track_in

set track_out [get_ports {trk_ready res_valid res_data[*]}]
set_output_delay {*}$core_edge -max $boundary_budget $track_out
set_output_delay {*}$core_edge -min 0                $track_out

# -----------------------------------------------------------------------------
# Stub bank (bank) and material table (mtab) macros
# -----------------------------------------------------------------------------
set macro_in [get_ports {bank_ce bank_we bank_addr[*] bank_wdata[*]
                         mtab_ce mtab_we mtab_addr[*] mtab_wdata[*]}]
set_output_delay {*}$core_edge -max $boundary_budget $macro_in
set_output_delay {*}$core_edge -min 0                $macro_in

set macro_out [get_ports {bank_rdata[*] mtab_rdata[*]}]
set_input_delay  {*}$core_edge -max $macro_read_budget $macro_out
set_input_delay  {*}$core_edge -min 0                  $macro_out

# -----------------------------------------------------------------------------
# Configuration (cfg) and table load (tload)
# -----------------------------------------------------------------------------
set control_in [get_ports {cfg_bs_x[*] cfg_bs_y[*] cfg_bl_var[*] cfg_init_cov[*]
                           tload_valid tload_write tload_addr[*] tload_wdata[*]}]
set_input_delay  {*}$core_edge -max $boundary_budget $control_in
set_input_delay  {*}$core_edge -min 0                $control_in

set control_out [get_ports {tload_rdata[*]}]
set_output_delay {*}$core_edge -max $boundary_budget $control_out
set_output_delay {*}$core_edge -min 0                $control_out

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
# The synchronous reset leaves the last stage of the top's synchronizer and
# reaches the valid bits and counters all over the tile without a register of
# its own, so its 355 ps inside must cover a buffer tree as wide as the tile.
set_input_delay  {*}$core_edge -max $boundary_budget [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0                [get_ports rst_n]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set scan_budget [expr {0.40 * $core_period}]
set scan_in_ports [get_ports {scan_in[*] test_mode}]
set_input_delay  {*}$core_edge -max $scan_budget $scan_in_ports
set_input_delay  {*}$core_edge -min 0            $scan_in_ports
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0            [get_ports {scan_out[*]}]
