// ============================================================================
// cov_lane.sv : one covariance term update per pass
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */
module cov_lane
  import esker_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic [12:8]               stage_clk,
  input  logic [1:0]                pass_stage7,
  input  logic                      first_stage9,
  input  logic [1:0]                pass_stage9,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                pass_stage11,
  input  logic                      beamline_stage11,
  input  logic [1:0]                pass_stage12,
  input  logic signed [STATE_W-1:0] hp_read [5],
  input  logic [STATE_W-1:0]        recip_new [2],
  input  logic [STATE_W-1:0]        recip_read [2],
  input  logic [9:0]                ms_read,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [STATE_W-1:0] cov_stage12 [COV_TERMS],
  output logic signed [STATE_W-1:0] cov_next,
  output logic                      cov_clamp
);

  localparam int N  = COV_TERMS_PER_PASS;
  localparam int NP = PASSES_PER_UPDATE;

  // Registers are named s<k>_<word>_q, k being the loop stage that closes
  // them; the slice placement script finds them by these names.

  // Term t of the upper triangle is P(TERM_ROW[t], TERM_COLUMN[t]).
  localparam int TERM_ROW    [COV_TERMS] = '{0, 0, 0, 1, 1, 2, 3, 3, 4};
  localparam int TERM_COLUMN [COV_TERMS] = '{0, 1, 2, 1, 2, 2, 3, 4, 4};

  function automatic int term_of(int pass);
    int term;
    term = pass * N + LANE;
    return (term < COV_TERMS) ? term : LANE;
  endfunction

  function automatic bit term_has_ms(int pass);
    return (term_of(pass) == 3) || (term_of(pass) == 6);
  endfunction

  function automatic bit lane_has_ms();
    bit found;
    found = 1'b0;
    for (int p = 0; p < NP; p++) begin
      found = found || term_has_ms(p);
    end
    return found;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 8: operands HP_i, HP_j of this pass's term
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] operand_a;
  logic signed [STATE_W-1:0] operand_b;

  always_comb begin
    operand_a = hp_read[TERM_ROW[term_of(0)]];
    operand_b = hp_read[TERM_COLUMN[term_of(0)]];
    for (int p = 1; p < NP; p++) begin
      if (pass_stage7 == 2'(p)) begin
        operand_a = hp_read[TERM_ROW[term_of(p)]];
        operand_b = hp_read[TERM_COLUMN[term_of(p)]];
      end
    end
  end

  logic signed [STATE_W-1:0] s8_operand_a_q;
  logic signed [STATE_W-1:0] s8_operand_b_q;

  always_ff @(posedge stage_clk[8]) begin
    s8_operand_a_q <= operand_a;
    s8_operand_b_q <= operand_b;
  end

  // --------------------------------------------------------------------------
  // Stage 9: HP_i HP_j
  // --------------------------------------------------------------------------
  localparam int SQUARE_W = 2 * STATE_W - 17;

  logic signed [SQUARE_W-1:0] square;

  round_product #(.A_WIDTH(STATE_W), .B_WIDTH(STATE_W), .SHIFT(17)) u_square (
    .a       (s8_operand_a_q),
    .b       (s8_operand_b_q),
    .rounded (square)
  );

  logic signed [SQUARE_W-1:0] s9_square_q;

  always_ff @(posedge stage_clk[9]) begin
    s9_square_q <= square;
  end

  // --------------------------------------------------------------------------
  // Stage 10: q saturated, 1/S of the term's block
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] square_value;

  saturate #(.IN_WIDTH(SQUARE_W), .OUT_WIDTH(STATE_W)) u_square_sat (
    .value   (s9_square_q),
    .result  (square_value),
    .clamped ()
  );

  logic [STATE_W-1:0] recip_lane;

  always_comb begin
    recip_lane = first_stage9 ? recip_new[term_of(0) >= 6] : recip_read[term_of(0) >= 6];
    for (int p = 1; p < NP; p++) begin
      if (pass_stage9 == 2'(p)) begin
        recip_lane = recip_read[term_of(p) >= 6];
      end
    end
  end

  // s10_recip_q is this lane's own copy of 1/S, so that the reciprocal's
  // fan-out to the lanes ends at registers.
  logic signed [STATE_W-1:0] s10_square_q;
  logic [STATE_W-1:0]        s10_recip_q;

  always_ff @(posedge stage_clk[10]) begin
    s10_square_q <= square_value;
    s10_recip_q  <= recip_lane;
  end

  // --------------------------------------------------------------------------
  // Stage 11: q / S
  // --------------------------------------------------------------------------
  localparam int UPDATE_W = 2 * STATE_W + 1 - 9;

  logic signed [UPDATE_W-1:0] update_product;

  round_product #(.A_WIDTH(STATE_W), .B_WIDTH(STATE_W + 1), .SHIFT(9)) u_update (
    .a       (s10_square_q),
    .b       ({1'b0, s10_recip_q}),
    .rounded (update_product)
  );

  logic signed [UPDATE_W-1:0] s11_update_q;

  always_ff @(posedge stage_clk[11]) begin
    s11_update_q <= update_product;
  end

  // --------------------------------------------------------------------------
  // Stage 12: u saturated, multiple scattering of the diagonal term
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] update_value;

  saturate #(.IN_WIDTH(UPDATE_W), .OUT_WIDTH(STATE_W)) u_update_sat (
    .value   (s11_update_q),
    .result  (update_value),
    .clamped ()
  );

  logic signed [STATE_W-1:0] s12_update_q;

  always_ff @(posedge stage_clk[12]) begin
    s12_update_q <= update_value;
  end

  logic signed [12:0] scattering;

  if (lane_has_ms()) begin : with_ms
    logic ms_term;
    logic [11:0] s12_ms_q;

    always_comb begin
      ms_term = term_has_ms(0);
      for (int p = 1; p < NP; p++) begin
        if (pass_stage11 == 2'(p)) begin
          ms_term = term_has_ms(p);
        end
      end
    end

    always_ff @(posedge stage_clk[12]) begin
      s12_ms_q <= (ms_term && !beamline_stage11) ? {ms_read, 2'b00} : '0;
    end

    assign scattering = {1'b0, s12_ms_q};
  end else begin : without_ms
    assign scattering = '0;
  end

  // --------------------------------------------------------------------------
  // Stage 13: P - u + ms
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] cov_old;
  logic signed [STATE_W+1:0] cov_sum;

  always_comb begin
    cov_old = cov_stage12[term_of(0)];
    for (int p = 1; p < NP; p++) begin
      if (pass_stage12 == 2'(p)) begin
        cov_old = cov_stage12[term_of(p)];
      end
    end
  end

  assign cov_sum = (STATE_W + 2)'(cov_old) - (STATE_W + 2)'(s12_update_q) + (STATE_W + 2)'(scattering);

  saturate #(.IN_WIDTH(STATE_W + 2), .OUT_WIDTH(STATE_W)) u_cov_sat (
    .value   (cov_sum),
    .result  (cov_next),
    .clamped (cov_clamp)
  );

endmodule
/* verilator lint_on PINCONNECTEMPTY */
