# =============================================================================
# esker_trf.func.sdc : top level, functional mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
set core_period 888.8
create_clock -name clk -period $core_period [get_ports clk]

# -----------------------------------------------------------------------------
# Control clock
# -----------------------------------------------------------------------------
# The divider register toggles on clk and reaches the control domain through
# the divider's select cell, so the divided clock is defined on that cell's
# output rather than on the register, whose own output the tree builder
# cannot take as a clock root.
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_divider.u_select/Y]

# Forwarded copy of the control clock, to which the AXI4-Lite budgets refer.
create_generated_clock -name ctrl_clk_o -source [get_pins u_clock_divider.u_select/Y] \
    -master_clock ctrl_clk -divide_by 1 [get_ports ctrl_clk_o]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds scan shift off and the divider bypass open.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# -----------------------------------------------------------------------------
# Input stream (s_axis), far link receiver
# -----------------------------------------------------------------------------
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_edge -max 445 $stream_in
set_input_delay  {*}$core_edge -min 0   $stream_in
set_output_delay {*}$core_edge -max 445 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_tready]

# -----------------------------------------------------------------------------
# Output stream (m_axis), adjacent packer
# -----------------------------------------------------------------------------
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -max 355 $stream_out
set_output_delay {*}$core_edge -min 0   $stream_out

# -----------------------------------------------------------------------------
# AXI4-Lite, on the forwarded control clock
# -----------------------------------------------------------------------------
set axil_in  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wvalid
                         s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                         s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  -clock ctrl_clk_o -max 800 $axil_in
set_input_delay  -clock ctrl_clk_o -min 0   $axil_in
set_output_delay -clock ctrl_clk_o -max 800 $axil_out
set_output_delay -clock ctrl_clk_o -min 0   $axil_out

# The register that forces the AXI4-Lite ready and valid outputs low runs on
# clk but loads only at clk edges that are also ctrl_clk rising edges, or
# while the control clock is stopped. Its paths into the control clock's
# registers and outputs therefore have a whole ctrl_clk period, and their hold
# check stays at the launching edge. The testbench assertion
# force_on_ctrl_edge checks this at the AXI4-Lite ports in every run.
set force_register [get_cells {u_control_reset.axil_force_q*}]
set_multicycle_path 2 -setup -start -from $force_register -to [get_clocks {ctrl_clk ctrl_clk_o}]
set_multicycle_path 1 -hold  -start -from $force_register -to [get_clocks {ctrl_clk ctrl_clk_o}]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set scan_budget [expr {0.40 * $core_period}]
set scan_in_ports [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$core_edge -max $scan_budget $scan_in_ports
set_input_delay  {*}$core_edge -min 0            $scan_in_ports
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0            [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_n and ctrl_rst_n are asynchronous and enter two-flop synchronizers on
# clk, so only the wire to the first stage is bounded (one core period, clock
# latency left out) and no hold check applies to a metastable capture.
set async_resets [get_ports {rst_n ctrl_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
