// ============================================================================
// round_product.sv : signed product rounded half up and shifted
// ============================================================================

// The rounding constant is added inside the product so that synthesis folds
// it into the partial-product tree. The result is full width; saturation is
// left to the next pipeline stage.
module round_product #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int SHIFT   = 12
) (
  input  logic signed [A_WIDTH-1:0]               a,
  input  logic signed [B_WIDTH-1:0]               b,
  output logic signed [A_WIDTH+B_WIDTH-SHIFT-1:0] rounded
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam logic signed [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(1) <<< (SHIFT - 1);

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_WIDTH-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = a * b + HALF;
  assign rounded = product[PRODUCT_WIDTH-1:SHIFT];

endmodule
