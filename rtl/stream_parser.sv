// ============================================================================
// stream_parser.sv : input framing, beat 0 hold, malformed drop
// ============================================================================

module stream_parser
  import esker_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]         s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  output logic                 s_axis_tready,

  input  logic                 accept_enable,
  input  logic                 tile_ready_next,
  input  logic                 first_ready_next,

  output logic                 claim,
  output logic                 dispatch,
  output logic                 drop,
  output logic [TRK_W-1:0]     beat0,
  output logic [4*STUB_W-1:0]  beat1,
  output logic                 idle,
  output logic                 first_open
);

  // Stream stubs are 64 bits wide, of which the tile takes the low STUB_W.
  // Bits [255:234] carry no used field in either beat and are not registered.
  localparam int STREAM_STUB_W = 64;
  localparam int INPUT_W       = 3 * STREAM_STUB_W + STUB_W;
  localparam int BEAT0_STUB    = TRACK_W;

  typedef enum logic [1:0] {
    EXPECT_FIRST,
    EXPECT_SECOND,
    DISCARD
  } parse_state_t;

  parse_state_t         state_q;
  parse_state_t         state_next;
  logic                 tready_q;
  logic                 tready_next;
  logic                 accept;

  logic [INPUT_W-1:0]   in_data_q;
  logic                 in_valid_q;
  logic                 in_last_q;
  parse_state_t         in_state_q;
  logic                 first_beat;
  logic                 second_beat;

  logic [TRK_W-1:0]     hold_q;
  logic                 hold_bad_q;

  // --------------------------------------------------------------------------
  // Framing and ready
  // --------------------------------------------------------------------------
  assign accept = s_axis_tvalid & tready_q;

  always_comb begin
    case (state_q)
      EXPECT_FIRST: begin
        if (accept && !s_axis_tlast) begin
          state_next = EXPECT_SECOND;
        end else begin
          state_next = EXPECT_FIRST;
        end
      end
      EXPECT_SECOND: begin
        if (!accept) begin
          state_next = EXPECT_SECOND;
        end else if (s_axis_tlast) begin
          state_next = EXPECT_FIRST;
        end else begin
          state_next = DISCARD;
        end
      end
      default: begin
        if (accept && s_axis_tlast) begin
          state_next = EXPECT_FIRST;
        end else begin
          state_next = DISCARD;
        end
      end
    endcase
  end

  // A second beat needs a tile now, a first beat the enable and a cycle that
  // the dispatcher leaves open for it. The rest of a broken packet is taken
  // without either.
  always_comb begin
    case (state_next)
      EXPECT_FIRST:  tready_next = accept_enable & first_ready_next;
      EXPECT_SECOND: tready_next = tile_ready_next;
      default:       tready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q  <= EXPECT_FIRST;
      tready_q <= 1'b0;
    end else begin
      state_q  <= state_next;
      tready_q <= tready_next;
    end
  end

  assign s_axis_tready = tready_q;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    in_data_q  <= s_axis_tdata[INPUT_W-1:0];
    in_last_q  <= s_axis_tlast;
    in_state_q <= state_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  assign first_beat  = in_valid_q & (in_state_q == EXPECT_FIRST);
  assign second_beat = in_valid_q & (in_state_q == EXPECT_SECOND);

  // --------------------------------------------------------------------------
  // Beat 0 hold
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (first_beat && !in_last_q) begin
      hold_q     <= {in_data_q[BEAT0_STUB+STREAM_STUB_W+:STUB_W],
                     in_data_q[BEAT0_STUB+:STUB_W],
                     in_data_q[TRACK_W-1:0]};
      hold_bad_q <= &in_data_q[TRACK_W-1:TRACK_W-3];
    end
  end

  assign beat0 = hold_q;

  // --------------------------------------------------------------------------
  // Beat 1 packing
  // --------------------------------------------------------------------------
  always_comb begin
    for (int stub = 0; stub < 4; stub++) begin
      beat1[stub*STUB_W+:STUB_W] = in_data_q[stub*STREAM_STUB_W+:STUB_W];
    end
  end

  // --------------------------------------------------------------------------
  // Track decision
  // --------------------------------------------------------------------------
  // A track with stub count 7 claims its tile like any other, so the tiles
  // keep their turns and a dropped track costs no throughput.
  assign claim    = second_beat & in_last_q;
  assign dispatch = claim & ~hold_bad_q;
  assign drop     = (first_beat & in_last_q) | (second_beat & (~in_last_q | hold_bad_q));

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign idle       = (state_q == EXPECT_FIRST) & ~in_valid_q;
  assign first_open = (state_q == EXPECT_FIRST) & tready_q;

endmodule
