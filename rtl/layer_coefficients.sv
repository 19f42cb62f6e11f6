// ============================================================================
// layer_coefficients.sv : measurement coefficients of a stub layer
// ============================================================================

module layer_coefficients
  import esker_pkg::*;
(
  input  logic [2:0]               layer,
  output logic signed [COEF_W-1:0] coef_c,
  output logic signed [COEF_W-1:0] coef_d,
  output logic signed [COEF_W-1:0] coef_t
);

  assign coef_c = LAYER_HC[layer];
  assign coef_d = LAYER_HD[layer];
  assign coef_t = LAYER_HT[layer];

endmodule
