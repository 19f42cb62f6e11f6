// ============================================================================
// control_reset.sv : control clock phase and control domain reset
// ============================================================================

module control_reset (
  input  logic clk,
  input  logic ctrl_rst_sync_n,
  output logic ctrl_hold,
  output logic ctrl_edge_next,
  output logic ctrl_reset,
  output logic ctrl_in_reset,
  output logic axil_force
);

  logic       phase_q;
  logic [1:0] restart_edges_q;
  logic       ctrl_reset_q;
  logic       axil_force_q;

  assign ctrl_hold = ~ctrl_rst_sync_n;

  // --------------------------------------------------------------------------
  // Divider phase
  // --------------------------------------------------------------------------
  // phase_q follows the divider register bit for bit, so the core can tell
  // which clk edges are ctrl_clk rising edges without reading the clock net.
  always_ff @(posedge clk) begin
    phase_q <= ~ctrl_hold & ~phase_q;
  end

  assign ctrl_edge_next = ~ctrl_hold & ~phase_q;

  // --------------------------------------------------------------------------
  // Control domain reset
  // --------------------------------------------------------------------------
  // ctrl_clk is stopped while the divider is held, so the control registers
  // can only take their reset on a running clock. The reset is kept on for
  // the first two ctrl_clk edges after the restart and released on a clk
  // edge between ctrl_clk edges.
  always_ff @(posedge clk) begin
    if (ctrl_hold) begin
      restart_edges_q <= '0;
    end else if (ctrl_edge_next) begin
      restart_edges_q <= {restart_edges_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_hold) begin
      ctrl_reset_q <= 1'b1;
    end else if (!ctrl_edge_next) begin
      ctrl_reset_q <= ~restart_edges_q[1];
    end
  end

  assign ctrl_reset    = ctrl_reset_q;
  assign ctrl_in_reset = ctrl_hold | ctrl_reset_q;

  // --------------------------------------------------------------------------
  // AXI4-Lite output force
  // --------------------------------------------------------------------------
  // Changes only on ctrl_clk rising edges or while the divider is held, so
  // the forced outputs keep a full ctrl_clk period to the next capture edge.
  always_ff @(posedge clk) begin
    if (ctrl_hold || ctrl_edge_next) begin
      axil_force_q <= ctrl_hold | ctrl_reset_q;
    end
  end

  assign axil_force = axil_force_q;

endmodule
