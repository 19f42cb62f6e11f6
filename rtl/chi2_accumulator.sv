// ============================================================================
// chi2_accumulator.sv : r-phi and r-z chi-square sums
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */
module chi2_accumulator
  import esker_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOOP_STAGES-1:0]    slot_compute,
  input  logic [LOOP_STAGES-1:0]    slot_beamline,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [STATE_W-1:0] residual_stage8 [2],
  input  logic [STATE_W-1:0]        recip_stage10 [2],
  input  logic [CHI2_W-1:0]         chi2_stage12 [2],
  output logic [CHI2_W-1:0]         chi2_next [2],
  output logic [1:0]                chi2_clamp,
  output logic [1:0]                chi2_write
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic [12:9] stage_clk;

  for (genvar k = 9; k <= 12; k++) begin : stage_gates
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_compute[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  localparam int SQUARE_W    = 2 * STATE_W - 8;
  localparam int INCREMENT_W = 2 * STATE_W + 1 - 14;

  for (genvar b = 0; b < 2; b++) begin : block

    // ------------------------------------------------------------------------
    // Stage 9: c = rnd(r r, 8)
    // ------------------------------------------------------------------------
    logic signed [SQUARE_W-1:0] square;
    logic signed [SQUARE_W-1:0] s9_square_q;

    round_product #(.A_WIDTH(STATE_W), .B_WIDTH(STATE_W), .SHIFT(8)) u_square (
      .a       (residual_stage8[b]),
      .b       (residual_stage8[b]),
      .rounded (square)
    );

    always_ff @(posedge stage_clk[9]) begin
      s9_square_q <= square;
    end

    // ------------------------------------------------------------------------
    // Stage 10: c saturated
    // ------------------------------------------------------------------------
    logic signed [STATE_W-1:0] square_value;
    logic signed [STATE_W-1:0] s10_square_q;

    saturate #(.IN_WIDTH(SQUARE_W), .OUT_WIDTH(STATE_W)) u_square_sat (
      .value   (s9_square_q),
      .result  (square_value),
      .clamped ()
    );

    always_ff @(posedge stage_clk[10]) begin
      s10_square_q <= square_value;
    end

    // ------------------------------------------------------------------------
    // Stage 11: c / S
    // ------------------------------------------------------------------------
    logic signed [INCREMENT_W-1:0] increment;
    logic signed [INCREMENT_W-1:0] s11_increment_q;

    round_product #(.A_WIDTH(STATE_W), .B_WIDTH(STATE_W + 1), .SHIFT(14)) u_increment (
      .a       (s10_square_q),
      .b       ({1'b0, recip_stage10[b]}),
      .rounded (increment)
    );

    always_ff @(posedge stage_clk[11]) begin
      s11_increment_q <= increment;
    end

    // ------------------------------------------------------------------------
    // Stage 12: increment saturated
    // ------------------------------------------------------------------------
    logic signed [STATE_W-1:0] increment_value;
    logic signed [STATE_W-1:0] s12_increment_q;

    saturate #(.IN_WIDTH(INCREMENT_W), .OUT_WIDTH(STATE_W)) u_increment_sat (
      .value   (s11_increment_q),
      .result  (increment_value),
      .clamped ()
    );

    always_ff @(posedge stage_clk[12]) begin
      s12_increment_q <= increment_value;
    end

    // ------------------------------------------------------------------------
    // Stage 13: unsigned 16-bit sum
    // ------------------------------------------------------------------------
    logic signed [STATE_W:0] sum;

    assign sum = (STATE_W + 1)'({1'b0, chi2_stage12[b]}) + (STATE_W + 1)'(s12_increment_q);

    always_comb begin
      if (sum[STATE_W]) begin
        chi2_next[b]  = '0;
        chi2_clamp[b] = 1'b1;
      end else if (|sum[STATE_W-1:CHI2_W]) begin
        chi2_next[b]  = '1;
        chi2_clamp[b] = 1'b1;
      end else begin
        chi2_next[b]  = sum[CHI2_W-1:0];
        chi2_clamp[b] = 1'b0;
      end
    end
  end

  assign chi2_write[0] = slot_compute[12];
  assign chi2_write[1] = slot_compute[12] && !slot_beamline[12];

endmodule
/* verilator lint_on PINCONNECTEMPTY */
