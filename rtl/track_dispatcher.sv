// ============================================================================
// track_dispatcher.sv : tile choice for each track
// ============================================================================

module track_dispatcher
  import esker_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,

  input  logic [TILES-1:0]           trk_ready,
  input  logic                       claim,
  output logic [$clog2(TILES)-1:0]   target,
  output logic                       tile_ready_next,
  output logic                       first_ready_next
);

  localparam int TILE_W = $clog2(TILES);

  // The choice made in cycle T - 1 serves a last beat accepted in cycle T,
  // whose beat 1 reaches the tile in T + LATENCY_TOP_IN. trk_ready is
  // therefore sampled TRK_LEAD - LATENCY_TOP_IN cycles before T, one of them
  // in the choice register.
  localparam int READY_STAGES = TRK_LEAD - LATENCY_TOP_IN - 1;

  logic [READY_STAGES-1:0][TILES-1:0] ready_q;
  logic [TILES-1:0]                   ready;

  // --------------------------------------------------------------------------
  // Tile readiness
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= '0;
    end else begin
      ready_q[0] <= trk_ready;
      for (int stage = 1; stage < READY_STAGES; stage++) begin
        ready_q[stage] <= ready_q[stage - 1];
      end
    end
  end

  assign ready = ready_q[READY_STAGES-1];

  if (PASSES_PER_UPDATE <= 2) begin : by_cycle

    // ------------------------------------------------------------------------
    // Cycle grid
    // ------------------------------------------------------------------------
    // A last beat is accepted only in even cycles of a 16-cycle frame, and
    // cycle 2k of the frame belongs to tile k. Each tile then meets its loop
    // on a fixed grid, whatever gaps the stream has, and finds a free slot at
    // every one of its cycles. First beats take the odd cycles, so a stream
    // at full rate never waits.
    logic [3:0] frame_q;
    logic [3:0] frame_next;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        frame_q <= '0;
      end else begin
        frame_q <= frame_q + 4'd1;
      end
    end

    assign frame_next = frame_q + 4'd1;

    // In the claim cycle T + 1 the frame count is odd, so its upper bits
    // still name the owner of cycle T.
    assign target           = frame_q[3:1];
    assign tile_ready_next  = !frame_next[0] && ready[frame_next[3:1]];
    assign first_ready_next = frame_next[0];

    // Eight cycles after a core reset every tile is ready at each of its own
    // cycles. A core reset lasts at least 16 cycles, so none can fall between.
    // The check waits for the first reset, before which the state is unknown.
    bit assertions_armed = 1'b0;

    always @(posedge clk) begin
      if (core_reset) begin
        assertions_armed <= 1'b1;
      end
    end

    a_owner_ready : assert property (@(posedge clk) disable iff (core_reset || !assertions_armed)
      !$past(core_reset, 8) && !frame_next[0] |-> ready[frame_next[3:1]])
      else $error("tile %0d not ready at its own cycle", frame_next[3:1]);

  end else begin : in_rotation

    localparam int SPACING_W = $clog2(DISPATCH_SPACING);

    // A track accepted in cycle T claims its tile in T + 1, and the counter
    // runs from T + 2. Reloading it with DISPATCH_SPACING - 3 makes the tile
    // ready again for a last beat accepted in T + DISPATCH_SPACING.
    localparam logic [SPACING_W-1:0] SPACING_RELOAD = SPACING_W'(DISPATCH_SPACING - 3);

    logic [TILES-1:0][SPACING_W-1:0] spacing_q;
    logic [TILES-1:0]                spacing_clear;
    logic [TILES-1:0]                just_served;
    logic [TILES-1:0]                target_onehot;
    logic [TILES-1:0]                eligible;
    logic [TILES-1:0]                eligible_sent;
    logic [TILE_W-1:0]               last_q;
    logic [TILE_W-1:0]               choice_held;
    logic [TILE_W-1:0]               choice_sent;
    logic [TILE_W-1:0]               choice_next;
    logic [TILE_W-1:0]               choice_q;
    logic [TILE_W-1:0]               target_q;

    always_comb begin
      for (int tile = 0; tile < TILES; tile++) begin
        spacing_clear[tile] = (spacing_q[tile] == '0);
        target_onehot[tile] = (target_q == TILE_W'(tile));
      end
    end

    assign just_served   = {TILES{claim}} & target_onehot;
    assign eligible      = ready & spacing_clear;
    assign eligible_sent = eligible & ~target_onehot;

    // ------------------------------------------------------------------------
    // Spacing counters
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (core_reset) begin
          spacing_q[tile] <= '0;
        end else if (just_served[tile]) begin
          spacing_q[tile] <= SPACING_RELOAD;
        end else if (!spacing_clear[tile]) begin
          spacing_q[tile] <= spacing_q[tile] - 1'b1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Rotation
    // ------------------------------------------------------------------------
    // Both outcomes of the claim in this cycle are prepared, so the claim only
    // selects between them at the end.
    function automatic logic [TILE_W-1:0] next_in_rotation(input logic [TILES-1:0] candidates,
                                                            input logic [TILE_W-1:0] base);
      logic [TILE_W-1:0] choice;
      logic [TILE_W-1:0] tile;
      choice = base;
      for (int step = TILES; step >= 1; step--) begin
        tile = TILE_W'((int'(base) + step) % TILES);
        if (candidates[tile]) begin
          choice = tile;
        end
      end
      return choice;
    endfunction

    assign choice_held = next_in_rotation(eligible, last_q);
    assign choice_sent = next_in_rotation(eligible_sent, target_q);
    assign choice_next = claim ? choice_sent : choice_held;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        last_q <= TILE_W'(TILES - 1);
      end else if (claim) begin
        last_q <= target_q;
      end
    end

    always_ff @(posedge clk) begin
      choice_q <= choice_next;
      target_q <= choice_q;
    end

    assign target           = target_q;
    assign tile_ready_next  = claim ? |eligible_sent : |eligible;
    assign first_ready_next = 1'b1;

  end

endmodule
