# =============================================================================
# refit_tile.shift.sdc : refit tile, scan shift mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Shift clock
# -----------------------------------------------------------------------------
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds scan_en high, which selects the scan inputs of the flops
# and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Every port, 40% of the period outside
# -----------------------------------------------------------------------------
set port_budget [expr {0.40 * $shift_period}]
set timed_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay  {*}$core_edge -max $port_budget $timed_inputs
set_input_delay  {*}$core_edge -min 0            $timed_inputs
set_output_delay {*}$core_edge -max $port_budget [all_outputs]
set_output_delay {*}$core_edge -min 0            [all_outputs]
