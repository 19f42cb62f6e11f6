// ============================================================================
// spine_feeder.sv : broadcast of packed beats to the tiles
// ============================================================================

module spine_feeder
  import esker_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,

  input  logic                       send,
  input  logic [$clog2(TILES)-1:0]   target,
  input  logic [TRK_W-1:0]           beat0,
  input  logic [4*STUB_W-1:0]        beat1,

  output logic [TILES-1:0]           trk_valid,
  output logic                       trk_last,
  output logic [TRK_W-1:0]           trk_data
);

  localparam int TILE_W = $clog2(TILES);

  logic [4*STUB_W-1:0]  beat1_q;
  logic [TILE_W-1:0]    target_q;
  logic                 second_q;
  logic [TILES-1:0]     valid_q;
  logic                 last_q;
  logic [TRK_W-1:0]     data_q;

  // --------------------------------------------------------------------------
  // Beat 1 wait
  // --------------------------------------------------------------------------
  // beat1_q follows the input register with one cycle of delay, so no wide
  // enable hangs on the dispatch decision.
  always_ff @(posedge clk) begin
    beat1_q <= beat1;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      target_q <= target;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_q <= 1'b0;
    end else begin
      second_q <= send;
    end
  end

  // --------------------------------------------------------------------------
  // Spine register
  // --------------------------------------------------------------------------
  // The spine carries the held beat 0 except in the cycle after a dispatch,
  // so it only switches when there is a track to send.
  always_ff @(posedge clk) begin
    if (second_q) begin
      data_q <= {{(TRK_W - 4 * STUB_W){1'b0}}, beat1_q};
    end else begin
      data_q <= beat0;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= second_q;
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (core_reset) begin
        valid_q[tile] <= 1'b0;
      end else if (send) begin
        valid_q[tile] <= (target == TILE_W'(tile));
      end else begin
        valid_q[tile] <= second_q & (target_q == TILE_W'(tile));
      end
    end
  end

  assign trk_valid = valid_q;
  assign trk_last  = last_q;
  assign trk_data  = data_q;

endmodule
