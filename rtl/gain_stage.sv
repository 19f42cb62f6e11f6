// ============================================================================
// gain_stage.sv : residuals, HP, S, reciprocal and state corrections
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */
module gain_stage
  import esker_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,

  // Slot control, indexed by the state stage that holds the slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOOP_STAGES-1:0]           slot_compute,
  input  logic [LOOP_STAGES-1:0]           slot_beamline,
  input  logic [LOOP_STAGES-1:0]           slot_next_fetch,
  input  logic [LOOP_STAGES-1:0]           slot_next_beamline,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             compute_in,

  // Track entry
  input  logic                             entry,
  input  logic [STUB_W-1:0]                entry_stub,
  input  logic signed [COEF_W-1:0]         entry_coef_c,
  input  logic signed [COEF_W-1:0]         entry_coef_d,
  input  logic signed [COEF_W-1:0]         entry_coef_t,

  // State words
  input  logic signed [STATE_W-1:0]        cov_stage0 [COV_TERMS],
  input  logic signed [STATE_W-1:0]        dx_stage0 [5],
  input  logic signed [STATE_W-1:0]        cov_stage1 [COV_TERMS],
  input  logic signed [STATE_W-1:0]        dx_stage1 [5],
  input  logic signed [STATE_W-1:0]        dx_stage12 [5],
  input  logic [2:0]                       sector_stage9,
  input  logic signed [STATE_W-1:0]        d0_stage11,
  input  logic signed [STATE_W-1:0]        hp_read [5],

  // Configuration
  input  logic signed [STATE_W-1:0]        bs_x,
  input  logic signed [STATE_W-1:0]        bs_y,
  input  logic [STATE_W-1:0]               bl_var,

  // Memories
  input  logic [STUB_W-1:0]                bank_rdata,
  input  logic [MTAB_W-1:0]                mtab_rdata,
  output logic                             mtab_read,
  output logic [MTAB_AW-1:0]               mtab_read_addr,

  // Results
  output logic signed [STATE_W-1:0]        hp_stage2 [5],
  output logic [9:0]                       ms_stage3,
  output logic [STATE_W-1:0]               recip_stage9 [2],
  output logic                             recip_flag_set,
  output logic [STATE_W-1:0]               recip_stage10 [2],
  output logic signed [STATE_W-1:0]        residual_stage8 [2],
  output logic signed [STATE_W-1:0]        dx_next [5],
  output logic [4:0]                       dx_clamp,
  output logic [4:0]                       dx_write
);

  localparam int PRODUCT_W = COEF_W + STATE_W - COEF_FRAC;
  localparam logic signed [COEF_W-1:0] UNIT_COEF = COEF_W'(1 << COEF_FRAC);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // compute_clk[k] loads stage k on first passes of non-null updates only.
  // fetch_clk[k] loads the next update's measurement during the last pass
  // of the current update.
  logic [LOOP_STAGES-2:0] compute_enable;
  logic [LOOP_STAGES-2:0] compute_clk;
  logic [13:10]           fetch_enable;
  logic [13:10]           fetch_clk;

  assign compute_enable[0] = compute_in;

  for (genvar k = 1; k < LOOP_STAGES - 1; k++) begin : compute_enables
    assign compute_enable[k] = slot_compute[k-1];
  end

  for (genvar k = 0; k < LOOP_STAGES - 1; k++) begin : compute_gates
    clock_gate u_gate (
      .clk         (clk),
      .enable      (compute_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (compute_clk[k])
    );
  end

  for (genvar k = 10; k <= 13; k++) begin : fetch_gates
    if (k < 12) begin : beamline_only
      assign fetch_enable[k] = slot_next_beamline[k-1];
    end else begin : any_fetch
      assign fetch_enable[k] = slot_next_fetch[k-1] || slot_next_beamline[k-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stages 10-12: beamline measurement for the update that follows
  // --------------------------------------------------------------------------
  localparam int BEAM_PRODUCT_W = STATE_W + 17;

  logic signed [BEAM_PRODUCT_W-1:0] beam_y_product;
  logic signed [BEAM_PRODUCT_W-1:0] beam_x_product;
  logic signed [BEAM_PRODUCT_W-1:0] s10_beam_y_q;
  logic signed [BEAM_PRODUCT_W-1:0] s10_beam_x_q;

  assign beam_y_product = bs_y * SECTOR_COS[sector_stage9];
  assign beam_x_product = bs_x * SECTOR_SIN[sector_stage9];

  always_ff @(posedge fetch_clk[10]) begin
    s10_beam_y_q <= beam_y_product;
    s10_beam_x_q <= beam_x_product;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [BEAM_PRODUCT_W:0] beam_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [STATE_W-1:0]      beam_proj;
  logic signed [STATE_W-1:0]      s11_beam_proj_q;

  assign beam_diff = (BEAM_PRODUCT_W + 1)'(s10_beam_y_q) - (BEAM_PRODUCT_W + 1)'(s10_beam_x_q) + (BEAM_PRODUCT_W + 1)'(1 << 14);

  saturate #(.IN_WIDTH(BEAM_PRODUCT_W + 1 - 15), .OUT_WIDTH(STATE_W)) u_beam_proj (
    .value   (beam_diff[BEAM_PRODUCT_W:15]),
    .result  (beam_proj),
    .clamped ()
  );

  always_ff @(posedge fetch_clk[11]) begin
    s11_beam_proj_q <= beam_proj;
  end

  logic signed [STATE_W:0]   beam_offset;
  logic signed [STATE_W-1:0] beam_measure;

  assign beam_offset = (STATE_W + 1)'(s11_beam_proj_q) - (STATE_W + 1)'(d0_stage11);

  saturate #(.IN_WIDTH(STATE_W + 1), .OUT_WIDTH(STATE_W)) u_beam_measure (
    .value   (beam_offset),
    .result  (beam_measure),
    .clamped ()
  );

  logic signed [STATE_W-1:0] s12_beam_q;

  always_ff @(posedge fetch_clk[12]) begin
    s12_beam_q <= beam_measure;
  end

  // --------------------------------------------------------------------------
  // Stage 12: stub bank read data
  // --------------------------------------------------------------------------
  // The read was issued at stage 9, so its data arrive with the slot here.
  logic [STUB_W-1:0] s12_stub_q;

  always_ff @(posedge fetch_clk[12]) begin
    s12_stub_q <= bank_rdata;
  end

  // --------------------------------------------------------------------------
  // Stage 13: measurement and its coefficients
  // --------------------------------------------------------------------------
  logic signed [COEF_W-1:0] stub_coef_c;
  logic signed [COEF_W-1:0] stub_coef_d;
  logic signed [COEF_W-1:0] stub_coef_t;

  layer_coefficients u_stub_coef (
    .layer  (s12_stub_q[38:36]),
    .coef_c (stub_coef_c),
    .coef_d (stub_coef_d),
    .coef_t (stub_coef_t)
  );

  logic signed [STATE_W-1:0] s13_phi_q;
  logic signed [STATE_W-1:0] s13_z_q;
  logic [2:0]                s13_layer_q;
  logic [2:0]                s13_eta_q;
  logic signed [COEF_W-1:0]  s13_coef_c_q;
  logic signed [COEF_W-1:0]  s13_coef_d_q;
  logic signed [COEF_W-1:0]  s13_coef_t_q;
  logic                      s13_hp_q;

  // The beamline is measured on d0 alone: H = (0, 0, 1) in r-phi.
  always_ff @(posedge fetch_clk[13]) begin
    if (slot_next_beamline[12]) begin
      s13_phi_q    <= s12_beam_q;
      s13_z_q      <= '0;
      s13_layer_q  <= '0;
      s13_eta_q    <= '0;
      s13_coef_c_q <= '0;
      s13_coef_d_q <= UNIT_COEF;
      s13_coef_t_q <= '0;
      s13_hp_q     <= 1'b0;
    end else begin
      s13_phi_q    <= s12_stub_q[17:0];
      s13_z_q      <= s12_stub_q[35:18];
      s13_layer_q  <= s12_stub_q[38:36];
      s13_eta_q    <= s12_stub_q[41:39];
      s13_coef_c_q <= stub_coef_c;
      s13_coef_d_q <= stub_coef_d;
      s13_coef_t_q <= stub_coef_t;
      s13_hp_q     <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0: measurement of a new track or of the slot's next update
  // --------------------------------------------------------------------------
  logic signed [COEF_W-1:0]  in_coef_c;
  logic signed [COEF_W-1:0]  in_coef_d;
  logic signed [COEF_W-1:0]  in_coef_t;

  assign in_coef_c = entry ? entry_coef_c : s13_coef_c_q;
  assign in_coef_d = entry ? entry_coef_d : s13_coef_d_q;
  assign in_coef_t = entry ? entry_coef_t : s13_coef_t_q;

  logic signed [STATE_W-1:0] s0_phi_q;
  logic signed [STATE_W-1:0] s0_z_q;
  logic [2:0]                s0_layer_q;
  logic [2:0]                s0_eta_q;
  logic signed [COEF_W-1:0]  s0_coef_c_q;
  logic signed [COEF_W-1:0]  s0_coef_d_q;
  logic signed [COEF_W-1:0]  s0_coef_t_q;
  logic                      s0_hp_q;

  always_ff @(posedge compute_clk[0]) begin
    s0_phi_q    <= entry ? entry_stub[17:0] : s13_phi_q;
    s0_z_q      <= entry ? entry_stub[35:18] : s13_z_q;
    s0_layer_q  <= entry ? entry_stub[38:36] : s13_layer_q;
    s0_eta_q    <= entry ? entry_stub[41:39] : s13_eta_q;
    s0_coef_c_q <= in_coef_c;
    s0_coef_d_q <= in_coef_d;
    s0_coef_t_q <= in_coef_t;
    s0_hp_q     <= entry || s13_hp_q;
  end

  // Every coefficient product of stage 1 has its own copy of the coefficient,
  // so that no register feeds the recoding of several multipliers.
  logic signed [COEF_W-1:0] s0_cov_coef_q [8];
  logic signed [COEF_W-1:0] s0_dx_coef_q [3];

  always_ff @(posedge compute_clk[0]) begin
    s0_cov_coef_q[0] <= in_coef_c;
    s0_cov_coef_q[1] <= in_coef_d;
    s0_cov_coef_q[2] <= in_coef_c;
    s0_cov_coef_q[3] <= in_coef_d;
    s0_cov_coef_q[4] <= in_coef_c;
    s0_cov_coef_q[5] <= in_coef_d;
    s0_cov_coef_q[6] <= in_coef_t;
    s0_cov_coef_q[7] <= in_coef_t;
    s0_dx_coef_q[0]  <= in_coef_c;
    s0_dx_coef_q[1]  <= in_coef_d;
    s0_dx_coef_q[2]  <= in_coef_t;
  end

  // The material table is read here and its data land in stage 3.
  assign mtab_read      = slot_compute[0] && !slot_beamline[0];
  assign mtab_read_addr = {s0_layer_q, s0_eta_q};

  // --------------------------------------------------------------------------
  // Stage 1: coefficient products on P and dx
  // --------------------------------------------------------------------------
  // Products on P, in this order: c*P00, d*P02, c*P01, d*P12, c*P02, d*P22, t*P33, t*P34
  logic signed [STATE_W-1:0]   cov_factor [8];
  logic signed [PRODUCT_W-1:0] cov_product [8];

  assign cov_factor[0] = cov_stage0[0];
  assign cov_factor[1] = cov_stage0[2];
  assign cov_factor[2] = cov_stage0[1];
  assign cov_factor[3] = cov_stage0[4];
  assign cov_factor[4] = cov_stage0[2];
  assign cov_factor[5] = cov_stage0[5];
  assign cov_factor[6] = cov_stage0[6];
  assign cov_factor[7] = cov_stage0[7];

  for (genvar n = 0; n < 8; n++) begin : cov_products
    round_product #(.A_WIDTH(COEF_W), .B_WIDTH(STATE_W), .SHIFT(COEF_FRAC)) u_product (
      .a       (s0_cov_coef_q[n]),
      .b       (cov_factor[n]),
      .rounded (cov_product[n])
    );
  end

  // Products on dx, in this order: c*dx0, d*dx2, t*dx3
  logic signed [STATE_W-1:0]   dx_factor [3];
  logic signed [PRODUCT_W-1:0] dx_product [3];

  assign dx_factor[0] = dx_stage0[0];
  assign dx_factor[1] = dx_stage0[2];
  assign dx_factor[2] = dx_stage0[3];

  for (genvar n = 0; n < 3; n++) begin : dx_products
    round_product #(.A_WIDTH(COEF_W), .B_WIDTH(STATE_W), .SHIFT(COEF_FRAC)) u_product (
      .a       (s0_dx_coef_q[n]),
      .b       (dx_factor[n]),
      .rounded (dx_product[n])
    );
  end

  logic signed [PRODUCT_W-1:0] s1_cov_product_q [8];
  logic signed [PRODUCT_W-1:0] s1_dx_product_q [3];
  logic signed [STATE_W-1:0]   s1_phi_q;
  logic signed [STATE_W-1:0]   s1_z_q;
  logic signed [COEF_W-1:0]    s1_coef_c_q;
  logic signed [COEF_W-1:0]    s1_coef_d_q;
  logic signed [COEF_W-1:0]    s1_coef_t_q;
  logic                        s1_hp_q;

  always_ff @(posedge compute_clk[1]) begin
    s1_cov_product_q <= cov_product;
    s1_dx_product_q  <= dx_product;
    s1_phi_q         <= s0_phi_q;
    s1_z_q           <= s0_z_q;
    s1_coef_c_q      <= s0_coef_c_q;
    s1_coef_d_q      <= s0_coef_d_q;
    s1_coef_t_q      <= s0_coef_t_q;
    s1_hp_q          <= s0_hp_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2: HP and residual sums
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] cov_term [8];
  logic signed [STATE_W-1:0] dx_term [3];

  for (genvar n = 0; n < 8; n++) begin : cov_terms
    saturate #(.IN_WIDTH(PRODUCT_W), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (s1_cov_product_q[n]),
      .result  (cov_term[n]),
      .clamped ()
    );
  end

  for (genvar n = 0; n < 3; n++) begin : dx_terms
    saturate #(.IN_WIDTH(PRODUCT_W), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (s1_dx_product_q[n]),
      .result  (dx_term[n]),
      .clamped ()
    );
  end

  logic signed [STATE_W-1:0] hp_p01;
  logic signed [STATE_W-1:0] hp_p11;
  logic signed [STATE_W-1:0] hp_p12;
  logic signed [STATE_W-1:0] hp_dx1;
  logic signed [STATE_W+1:0] hp_sum [5];
  logic signed [STATE_W+1:0] residual_sum [2];
  logic signed [STATE_W-1:0] hp_value [5];
  logic signed [STATE_W-1:0] residual_value [2];

  assign hp_p01 = s1_hp_q ? cov_stage1[1] : '0;
  assign hp_p11 = s1_hp_q ? cov_stage1[3] : '0;
  assign hp_p12 = s1_hp_q ? cov_stage1[4] : '0;
  assign hp_dx1 = s1_hp_q ? dx_stage1[1] : '0;

  assign hp_sum[0] = 20'(cov_term[0]) + 20'(hp_p01) + 20'(cov_term[1]);
  assign hp_sum[1] = 20'(cov_term[2]) + 20'(hp_p11) + 20'(cov_term[3]);
  assign hp_sum[2] = 20'(cov_term[4]) + 20'(hp_p12) + 20'(cov_term[5]);
  assign hp_sum[3] = 20'(cov_term[6]) + 20'(cov_stage1[7]);
  assign hp_sum[4] = 20'(cov_term[7]) + 20'(cov_stage1[8]);

  assign residual_sum[0] = 20'(s1_phi_q) - 20'(dx_term[0]) - 20'(hp_dx1) - 20'(dx_term[1]);
  assign residual_sum[1] = 20'(s1_z_q) - 20'(dx_term[2]) - 20'(dx_stage1[4]);

  for (genvar n = 0; n < 5; n++) begin : hp_values
    saturate #(.IN_WIDTH(STATE_W + 2), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (hp_sum[n]),
      .result  (hp_value[n]),
      .clamped ()
    );
  end

  for (genvar b = 0; b < 2; b++) begin : residual_values
    saturate #(.IN_WIDTH(STATE_W + 2), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (residual_sum[b]),
      .result  (residual_value[b]),
      .clamped ()
    );
  end

  logic signed [STATE_W-1:0] s2_hp_q [5];
  logic signed [COEF_W-1:0]  s2_coef_c_q;
  logic signed [COEF_W-1:0]  s2_coef_d_q;
  logic signed [COEF_W-1:0]  s2_coef_t_q;
  logic                      s2_hp_flag_q;

  always_ff @(posedge compute_clk[2]) begin
    s2_hp_q      <= hp_value;
    s2_coef_c_q  <= s1_coef_c_q;
    s2_coef_d_q  <= s1_coef_d_q;
    s2_coef_t_q  <= s1_coef_t_q;
    s2_hp_flag_q <= s1_hp_q;
  end

  assign hp_stage2 = s2_hp_q;

  // Residuals ride from stage 2 to stage 8, where the gains and chi-square
  // increments are formed.
  logic signed [STATE_W-1:0] residual_at [2:7][2];

  for (genvar k = 2; k <= 7; k++) begin : residual_stage
    logic signed [STATE_W-1:0] residual_q [2];

    if (k == 2) begin : formed
      always_ff @(posedge compute_clk[k]) begin
        residual_q <= residual_value;
      end
    end else begin : carried
      always_ff @(posedge compute_clk[k]) begin
        residual_q <= residual_at[k-1];
      end
    end

    assign residual_at[k] = residual_q;
  end


  // --------------------------------------------------------------------------
  // Stage 3: coefficient products on HP, material table read data
  // --------------------------------------------------------------------------
  logic signed [PRODUCT_W-1:0] variance_product [3];

  round_product #(.A_WIDTH(COEF_W), .B_WIDTH(STATE_W), .SHIFT(COEF_FRAC)) u_variance_c (
    .a       (s2_coef_c_q),
    .b       (s2_hp_q[0]),
    .rounded (variance_product[0])
  );

  round_product #(.A_WIDTH(COEF_W), .B_WIDTH(STATE_W), .SHIFT(COEF_FRAC)) u_variance_d (
    .a       (s2_coef_d_q),
    .b       (s2_hp_q[2]),
    .rounded (variance_product[1])
  );

  round_product #(.A_WIDTH(COEF_W), .B_WIDTH(STATE_W), .SHIFT(COEF_FRAC)) u_variance_t (
    .a       (s2_coef_t_q),
    .b       (s2_hp_q[3]),
    .rounded (variance_product[2])
  );

  logic signed [PRODUCT_W-1:0] s3_variance_product_q [3];
  logic signed [STATE_W-1:0]   s3_hp1_q;
  logic signed [STATE_W-1:0]   s3_hp4_q;
  logic [MTAB_W-1:0]           s3_table_q;

  always_ff @(posedge compute_clk[3]) begin
    s3_variance_product_q <= variance_product;
    s3_hp1_q              <= s2_hp_flag_q ? s2_hp_q[1] : '0;
    s3_hp4_q              <= s2_hp_q[4];
    s3_table_q            <= mtab_rdata;
  end

  assign ms_stage3 = s3_table_q[27:18];

  // --------------------------------------------------------------------------
  // Stage 4: S = HPH' + V
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] variance_term [3];

  for (genvar n = 0; n < 3; n++) begin : variance_terms
    saturate #(.IN_WIDTH(PRODUCT_W), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (s3_variance_product_q[n]),
      .result  (variance_term[n]),
      .clamped ()
    );
  end

  logic signed [20:0]        resolution_phi;
  logic signed [20:0]        resolution_z;
  logic signed [20:0]        variance_sum [2];
  logic signed [STATE_W-1:0] variance_value [2];

  assign resolution_phi = slot_beamline[3] ? 21'(bl_var) : 21'({s3_table_q[8:0], 5'd0});
  assign resolution_z   = 21'({s3_table_q[17:9], 5'd0});

  assign variance_sum[0] = 21'(variance_term[0]) + 21'(s3_hp1_q) + 21'(variance_term[1]) + resolution_phi;
  assign variance_sum[1] = 21'(variance_term[2]) + 21'(s3_hp4_q) + resolution_z;

  for (genvar b = 0; b < 2; b++) begin : variance_values
    saturate #(.IN_WIDTH(21), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (variance_sum[b]),
      .result  (variance_value[b]),
      .clamped ()
    );
  end

  logic signed [STATE_W-1:0] s4_variance_q [2];

  always_ff @(posedge compute_clk[4]) begin
    s4_variance_q <= variance_value;
  end

  // --------------------------------------------------------------------------
  // Stages 5-9: reciprocal of S, r-phi and r-z
  // --------------------------------------------------------------------------
  logic [STATE_W-1:0] recip_value [2];
  logic               recip_flag [2];

  for (genvar b = 0; b < 2; b++) begin : recip
    recip_unit u_recip (
      .stage_clk  (compute_clk[9:5]),
      .variance   (s4_variance_q[b]),
      .recip      (recip_value[b]),
      .recip_flag (recip_flag[b])
    );
  end

  assign recip_stage9   = recip_value;
  assign recip_flag_set = slot_compute[9] && (recip_flag[0] || (recip_flag[1] && !slot_beamline[9]));

  // HP is read back from the slot's register file entry at stage 8. Each
  // gain product and each chi-square block gets its own copy of the residual.
  logic signed [STATE_W-1:0] s8_hp_q [5];
  logic signed [STATE_W-1:0] s8_gain_residual_q [5];
  logic signed [STATE_W-1:0] s8_chi2_residual_q [2];

  always_ff @(posedge compute_clk[8]) begin
    s8_hp_q <= hp_read;
    for (int i = 0; i < 5; i++) begin
      s8_gain_residual_q[i] <= residual_at[7][i < 3 ? 0 : 1];
    end
    s8_chi2_residual_q <= residual_at[7];
  end

  assign residual_stage8 = s8_chi2_residual_q;

  // --------------------------------------------------------------------------
  // Stage 9: gain products g = HP r
  // --------------------------------------------------------------------------
  localparam int GAIN_PRODUCT_W = 2 * STATE_W - 8;

  logic signed [GAIN_PRODUCT_W-1:0] gain_product [5];

  for (genvar i = 0; i < 5; i++) begin : gain_products
    round_product #(.A_WIDTH(STATE_W), .B_WIDTH(STATE_W), .SHIFT(8)) u_product (
      .a       (s8_hp_q[i]),
      .b       (s8_gain_residual_q[i]),
      .rounded (gain_product[i])
    );
  end

  logic signed [GAIN_PRODUCT_W-1:0] s9_gain_product_q [5];

  always_ff @(posedge compute_clk[9]) begin
    s9_gain_product_q <= gain_product;
  end

  // --------------------------------------------------------------------------
  // Stage 10: gains
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] gain_value [5];

  for (genvar i = 0; i < 5; i++) begin : gain_values
    saturate #(.IN_WIDTH(GAIN_PRODUCT_W), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (s9_gain_product_q[i]),
      .result  (gain_value[i]),
      .clamped ()
    );
  end

  // Each correction product and each chi-square block gets its own copy of 1/S.
  logic signed [STATE_W-1:0] s10_gain_q [5];
  logic [STATE_W-1:0]        s10_gain_recip_q [5];
  logic [STATE_W-1:0]        s10_chi2_recip_q [2];

  always_ff @(posedge compute_clk[10]) begin
    s10_gain_q <= gain_value;
    for (int i = 0; i < 5; i++) begin
      s10_gain_recip_q[i] <= recip_value[i < 3 ? 0 : 1];
    end
    s10_chi2_recip_q <= recip_value;
  end

  assign recip_stage10 = s10_chi2_recip_q;

  // --------------------------------------------------------------------------
  // Stage 11: correction products g R
  // --------------------------------------------------------------------------
  localparam int CORRECTION_PRODUCT_W = STATE_W + STATE_W + 1 - 18;

  logic signed [CORRECTION_PRODUCT_W-1:0] correction_product [5];

  for (genvar i = 0; i < 5; i++) begin : correction_products
    round_product #(.A_WIDTH(STATE_W), .B_WIDTH(STATE_W + 1), .SHIFT(18)) u_product (
      .a       (s10_gain_q[i]),
      .b       ({1'b0, s10_gain_recip_q[i]}),
      .rounded (correction_product[i])
    );
  end

  logic signed [CORRECTION_PRODUCT_W-1:0] s11_correction_product_q [5];

  always_ff @(posedge compute_clk[11]) begin
    s11_correction_product_q <= correction_product;
  end

  // --------------------------------------------------------------------------
  // Stage 12: corrections
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] correction_value [5];

  for (genvar i = 0; i < 5; i++) begin : correction_values
    saturate #(.IN_WIDTH(CORRECTION_PRODUCT_W), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (s11_correction_product_q[i]),
      .result  (correction_value[i]),
      .clamped ()
    );
  end

  logic signed [STATE_W-1:0] s12_correction_q [5];

  always_ff @(posedge compute_clk[12]) begin
    s12_correction_q <= correction_value;
  end

  // --------------------------------------------------------------------------
  // Stage 13: state correction write-back
  // --------------------------------------------------------------------------
  logic signed [STATE_W:0] dx_sum [5];

  for (genvar i = 0; i < 5; i++) begin : dx_updates
    assign dx_sum[i] = (STATE_W + 1)'(dx_stage12[i]) + (STATE_W + 1)'(s12_correction_q[i]);

    saturate #(.IN_WIDTH(STATE_W + 1), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (dx_sum[i]),
      .result  (dx_next[i]),
      .clamped (dx_clamp[i])
    );

    if (i < 3) begin : rphi
      assign dx_write[i] = slot_compute[12];
    end else begin : rz
      assign dx_write[i] = slot_compute[12] && !slot_beamline[12];
    end
  end

endmodule
/* verilator lint_on PINCONNECTEMPTY */
