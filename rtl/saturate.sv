// ============================================================================
// saturate.sv : signed clamp to a narrower word
// ============================================================================

module saturate #(
  parameter int IN_WIDTH  = 20,
  parameter int OUT_WIDTH = 18
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result,
  output logic                        clamped
);

  localparam logic signed [OUT_WIDTH-1:0] MAX_VALUE = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] MIN_VALUE = {1'b1, {(OUT_WIDTH - 1){1'b0}}};

  logic all_ones;
  logic all_zeros;

  assign all_ones  = &value[IN_WIDTH-1:OUT_WIDTH-1];
  assign all_zeros = ~|value[IN_WIDTH-1:OUT_WIDTH-1];
  assign clamped   = !(all_ones || all_zeros);
  assign result    = clamped ? (value[IN_WIDTH-1] ? MIN_VALUE : MAX_VALUE) : value[OUT_WIDTH-1:0];

endmodule
