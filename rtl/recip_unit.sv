// ============================================================================
// recip_unit.sv : residual-variance reciprocal, seed and one Newton step
// ============================================================================

module recip_unit
  import esker_pkg::*;
(
  input  logic [8:4]                 stage_clk,
  input  logic signed [STATE_W-1:0]  variance,
  output logic [STATE_W-1:0]         recip,
  output logic                       recip_flag
);

  // --------------------------------------------------------------------------
  // Stage 4: normalize
  // --------------------------------------------------------------------------
  logic        not_positive;
  logic [16:0] positive;
  logic [4:0]  msb;
  logic [16:0] mantissa;

  assign not_positive = variance[STATE_W-1] || (variance == '0);
  assign positive     = not_positive ? 17'd1 : variance[16:0];

  always_comb begin
    msb = '0;
    for (int i = 0; i < 17; i++) begin
      if (positive[i]) begin
        msb = 5'(i);
      end
    end
  end

  assign mantissa = positive << (5'd16 - msb);

  logic [16:0] norm_mantissa_q;
  logic [4:0]  norm_exponent_q;
  logic        norm_bad_q;

  always_ff @(posedge stage_clk[4]) begin
    norm_mantissa_q <= mantissa;
    norm_exponent_q <= msb;
    norm_bad_q      <= not_positive;
  end

  // --------------------------------------------------------------------------
  // Stage 5: seed lookup
  // --------------------------------------------------------------------------
  logic [16:0] seed_y0_q;
  logic [16:0] seed_mantissa_q;
  logic [4:0]  seed_exponent_q;
  logic        seed_bad_q;

  always_ff @(posedge stage_clk[5]) begin
    seed_y0_q       <= RECIP_SEED[norm_mantissa_q[15:10]];
    seed_mantissa_q <= norm_mantissa_q;
    seed_exponent_q <= norm_exponent_q;
    seed_bad_q      <= norm_bad_q;
  end

  // --------------------------------------------------------------------------
  // Stage 6: t = rnd(m * y0, 16)
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scaled = seed_mantissa_q * seed_y0_q + 34'd32768;

  logic [17:0] product_t_q;
  logic [16:0] product_y0_q;
  logic [4:0]  product_exponent_q;
  logic        product_bad_q;

  always_ff @(posedge stage_clk[6]) begin
    product_t_q        <= scaled[33:16];
    product_y0_q       <= seed_y0_q;
    product_exponent_q <= seed_exponent_q;
    product_bad_q      <= seed_bad_q;
  end

  // --------------------------------------------------------------------------
  // Stage 7: y1 = rnd(y0 * (2^18 - t), 17)
  // --------------------------------------------------------------------------
  // 2^18 - t is written as ~t + 1 so that the subtraction becomes one more
  // addend (y0) of the multiplier instead of a carry chain ahead of it.
  logic [17:0] complement_t;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] refined;
  /* verilator lint_on UNUSEDSIGNAL */

  assign complement_t = ~product_t_q;
  assign refined      = product_y0_q * complement_t + 36'(product_y0_q) + 36'd65536;

  logic [17:0] newton_y1_q;
  logic [4:0]  newton_exponent_q;
  logic        newton_bad_q;

  always_ff @(posedge stage_clk[7]) begin
    newton_y1_q       <= refined[34:17];
    newton_exponent_q <= product_exponent_q;
    newton_bad_q      <= product_bad_q;
  end

  // --------------------------------------------------------------------------
  // Stage 8: denormalize to about 2^26 / S
  // --------------------------------------------------------------------------
  logic        shift_up;
  logic [3:0]  up_amount;
  logic [2:0]  down_amount;
  logic [26:0] raised;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] lowered;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        clamp;
  logic [17:0] result;

  assign shift_up    = newton_exponent_q <= 5'd9;
  assign up_amount   = shift_up ? 4'(5'd9 - newton_exponent_q) : 4'd0;
  assign down_amount = shift_up ? 3'd1 : 3'(newton_exponent_q - 5'd9);
  assign raised      = {9'd0, newton_y1_q} << up_amount;
  assign lowered     = ({1'b0, newton_y1_q} + (19'd1 << (down_amount - 3'd1))) >> down_amount;
  assign clamp       = shift_up && (|raised[26:18]);
  assign result      = shift_up ? (clamp ? '1 : raised[17:0]) : lowered[17:0];

  logic [17:0] result_recip_q;
  logic        result_flag_q;

  always_ff @(posedge stage_clk[8]) begin
    result_recip_q <= result;
    result_flag_q  <= newton_bad_q || clamp;
  end

  assign recip      = result_recip_q;
  assign recip_flag = result_flag_q;

endmodule
