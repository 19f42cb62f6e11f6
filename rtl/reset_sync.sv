// ============================================================================
// reset_sync.sv : two-flop reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic [1:0] stage_q;

  // Both edges of the reset pass the two stages, so the output is an
  // ordinary synchronous reset for the logic behind it.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_async_n};
  end

  assign rst_sync_n = stage_q[1];

endmodule
