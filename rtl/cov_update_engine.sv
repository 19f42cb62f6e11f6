// ============================================================================
// cov_update_engine.sv : covariance lanes of one pass
// ============================================================================

module cov_update_engine
  import esker_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOOP_STAGES-1:0]    slot_active,
  input  logic [LOOP_STAGES-1:0]    slot_first,
  input  logic [LOOP_STAGES-1:0]    slot_beamline,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                slot_pass [LOOP_STAGES],
  input  logic signed [STATE_W-1:0] hp_read [5],
  input  logic [STATE_W-1:0]        recip_new [2],
  input  logic [STATE_W-1:0]        recip_read [2],
  input  logic [9:0]                ms_read,
  input  logic signed [STATE_W-1:0] cov_stage12 [COV_TERMS],
  output logic signed [STATE_W-1:0] cov_next [COV_TERMS],
  output logic [COV_TERMS-1:0]      cov_clamp,
  output logic [COV_TERMS-1:0]      cov_write
);

  localparam int N = COV_TERMS_PER_PASS;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic [12:8] stage_clk;

  for (genvar k = 8; k <= 12; k++) begin : stage_gates
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_active[k-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // Lane l holds its registers as lane[l].u_lane.s<k>_<word>_q, k being the
  // loop stage that the register closes. The slice placement script reads
  // these names.
  logic signed [STATE_W-1:0] lane_next [N];
  logic                      lane_clamp [N];

  for (genvar l = 0; l < N; l++) begin : lane
    cov_lane #(.LANE(l)) u_lane (
      .stage_clk        (stage_clk),
      .pass_stage7      (slot_pass[7]),
      .first_stage9     (slot_first[9]),
      .pass_stage9      (slot_pass[9]),
      .pass_stage11     (slot_pass[11]),
      .beamline_stage11 (slot_beamline[11]),
      .pass_stage12     (slot_pass[12]),
      .hp_read          (hp_read),
      .recip_new        (recip_new),
      .recip_read       (recip_read),
      .ms_read          (ms_read),
      .cov_stage12      (cov_stage12),
      .cov_next         (lane_next[l]),
      .cov_clamp        (lane_clamp[l])
    );
  end

  // --------------------------------------------------------------------------
  // Term write-back
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < COV_TERMS; t++) begin : terms
    assign cov_next[t]  = lane_next[t % N];
    assign cov_clamp[t] = lane_clamp[t % N];

    if (t < 6) begin : rphi
      assign cov_write[t] = slot_active[12] && (slot_pass[12] == 2'(t / N));
    end else begin : rz
      assign cov_write[t] = slot_active[12] && (slot_pass[12] == 2'(t / N)) && !slot_beamline[12];
    end
  end

endmodule
