// ============================================================================
// clock_divider.sv : control clock divider and test bypass
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic hold,
  input  logic test_mode,
  output logic ctrl_clk
);

  logic divider_next;
  logic divider_qn;
  logic test_mode_n;

  // --------------------------------------------------------------------------
  // Divider register
  // --------------------------------------------------------------------------
  // QN is the divided clock. Hold forces D high, so the clock stops low.
  OR2x2_ASAP7_75t_R u_divider_next (
    .A (hold),
    .B (divider_qn),
    .Y (divider_next)
  );

  DFFHQNx1_ASAP7_75t_R u_divider_reg (
    .CLK (clk),
    .D   (divider_next),
    .QN  (divider_qn)
  );

  // --------------------------------------------------------------------------
  // Clock select
  // --------------------------------------------------------------------------
  // The generated clock ctrl_clk is defined on u_select/Y. Its instance name
  // is referenced by the constraints.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divider_qn),
    .B2 (test_mode_n),
    .Y  (ctrl_clk)
  );

endmodule
