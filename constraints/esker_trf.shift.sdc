# =============================================================================
# esker_trf.shift.sdc : top level, scan shift mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]

# -----------------------------------------------------------------------------
# Control clock
# -----------------------------------------------------------------------------
# With test_mode high the divider's select cell passes clk itself, so the
# control registers are clocked by clk and only the forwarded copy is named.
create_generated_clock -name ctrl_clk_o -source [get_ports clk] -divide_by 1 \
    [get_ports ctrl_clk_o]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds scan enable and the divider bypass on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Clock edges stay in the lower part of the characterized range of the
# register and SRAM clock pins.
set_max_transition -clock_path 100 [all_clocks]

# The SRAM models carry only a typical view, so their own delays take twice
# the derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_budget [expr {0.40 * $shift_period}]

# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------
set stream_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set stream_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$core_edge -max $port_budget $stream_in
set_input_delay  {*}$core_edge -min 0            $stream_in
set_output_delay {*}$core_edge -max $port_budget $stream_out
set_output_delay {*}$core_edge -min 0            $stream_out

# -----------------------------------------------------------------------------
# AXI4-Lite, on the forwarded control clock
# -----------------------------------------------------------------------------
set axil_in  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wvalid
                         s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                         s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  -clock ctrl_clk_o -max $port_budget $axil_in
set_input_delay  -clock ctrl_clk_o -min 0            $axil_in
set_output_delay -clock ctrl_clk_o -max $port_budget $axil_out
set_output_delay -clock ctrl_clk_o -min 0            $axil_out

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set scan_in_ports [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$core_edge -max $port_budget $scan_in_ports
set_input_delay  {*}$core_edge -min 0            $scan_in_ports
set_output_delay {*}$core_edge -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0            [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and ctrl_rst_n are asynchronous and enter two-flop synchronizers on
# clk, so only the wire to the first stage is bounded (one functional core
# period, clock latency left out) and no hold check applies to a metastable
# capture.
set async_resets [get_ports {rst_n ctrl_rst_n}]
set_max_delay 888.8 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
