// ============================================================================
// track_counters.sv : track, drop and flag event counters
// ============================================================================

module track_counters (
  input  logic              clk,
  input  logic              core_reset,

  input  logic              count_in,
  input  logic              count_out,
  input  logic              count_drop,
  input  logic              count_flagged,

  output logic [3:0][31:0]  counts
);

  logic [3:0]        events;
  logic [3:0][31:0]  counts_q;

  // Order of the register map: TRACKS_IN, TRACKS_OUT, DROPPED, FLAGGED
  assign events = {count_flagged, count_drop, count_out, count_in};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 4; counter++) begin
      if (core_reset) begin
        counts_q[counter] <= '0;
      end else if (events[counter]) begin
        counts_q[counter] <= counts_q[counter] + 1'b1;
      end
    end
  end

  assign counts = counts_q;

endmodule
