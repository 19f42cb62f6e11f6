// ============================================================================
// state_pipeline.sv : 14-stage track state ring and slot register file
// ============================================================================

module state_pipeline
  import esker_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [LOOP_STAGES-1:0]    phase,

  // Track entry at stage 0
  input  logic                      entry,
  input  logic [TRACK_W-1:0]        entry_track,
  input  logic [7:0]                entry_hits,
  input  logic                      entry_pad,
  input  logic signed [STATE_W-1:0] init_cov [COV_TERMS],

  // Write-back at stage 13
  input  logic signed [STATE_W-1:0] cov_next [COV_TERMS],
  input  logic [COV_TERMS-1:0]      cov_clamp,
  input  logic [COV_TERMS-1:0]      cov_write,
  input  logic signed [STATE_W-1:0] dx_next [5],
  input  logic [4:0]                dx_clamp,
  input  logic [4:0]                dx_write,
  input  logic [CHI2_W-1:0]         chi2_next [2],
  input  logic [1:0]                chi2_clamp,
  input  logic [1:0]                chi2_write,
  input  logic                      recip_flag_set,

  // Register file of HP, 1/S and MS
  input  logic signed [STATE_W-1:0] hp_write_data [5],
  input  logic [9:0]                ms_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STATE_W-1:0]        recip_write_data [2],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [STATE_W-1:0] hp_read [5],
  output logic [STATE_W-1:0]        recip_read [2],
  output logic [9:0]                ms_read,

  // Slot control, indexed by the stage that holds the slot
  output logic [LOOP_STAGES-1:0]    slot_valid,
  output logic [LOOP_STAGES-1:0]    slot_first,
  output logic [LOOP_STAGES-1:0]    slot_compute,
  output logic [LOOP_STAGES-1:0]    slot_active,
  output logic [LOOP_STAGES-1:0]    slot_beamline,
  output logic [LOOP_STAGES-1:0]    slot_final,
  output logic [LOOP_STAGES-1:0]    slot_next_fetch,
  output logic [LOOP_STAGES-1:0]    slot_next_beamline,
  output logic [1:0]                slot_pass [LOOP_STAGES],
  output logic [2:0]                slot_update [LOOP_STAGES],
  output logic                      compute_in,

  // State words seen by the datapath
  output logic signed [STATE_W-1:0] cov_stage0 [COV_TERMS],
  output logic signed [STATE_W-1:0] dx_stage0 [5],
  output logic signed [STATE_W-1:0] cov_stage1 [COV_TERMS],
  output logic signed [STATE_W-1:0] dx_stage1 [5],
  output logic signed [STATE_W-1:0] cov_stage12 [COV_TERMS],
  output logic signed [STATE_W-1:0] dx_stage12 [5],
  output logic [CHI2_W-1:0]         chi2_stage12 [2],
  output logic [2:0]                sector_stage9,
  output logic signed [STATE_W-1:0] d0_stage11,

  // Finished track at stage 13
  output logic                      done,
  output logic signed [STATE_W-1:0] done_seed [5],
  output logic [2:0]                done_sector,
  output logic [2:0]                done_stub_count,
  output logic signed [STATE_W-1:0] done_dx [5],
  output logic [CHI2_W-1:0]         done_chi2 [2],
  output logic [7:0]                done_hits,
  output logic                      done_flag_recip,
  output logic                      done_flag_sat,
  output logic                      done_pad
);

  localparam int NP = PASSES_PER_UPDATE;

  // --------------------------------------------------------------------------
  // Stage views
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0] seed_at       [LOOP_STAGES][5];
  logic [2:0]                sector_at     [LOOP_STAGES];
  logic [2:0]                stub_count_at [LOOP_STAGES];
  logic signed [STATE_W-1:0] dx_at         [LOOP_STAGES][5];
  logic signed [STATE_W-1:0] cov_at        [LOOP_STAGES][COV_TERMS];
  logic [CHI2_W-1:0]         chi2_at       [LOOP_STAGES][2];
  logic [7:0]                hits_at       [LOOP_STAGES];
  logic                      flag_recip_at [LOOP_STAGES];
  logic                      flag_sat_at   [LOOP_STAGES];
  logic                      pad_at        [LOOP_STAGES];
  logic                      valid_at      [LOOP_STAGES];
  logic [2:0]                update_at     [LOOP_STAGES];
  logic [1:0]                pass_at       [LOOP_STAGES];

  logic signed [STATE_W-1:0] seed_d        [LOOP_STAGES][5];
  logic [2:0]                sector_d      [LOOP_STAGES];
  logic [2:0]                stub_count_d  [LOOP_STAGES];
  logic signed [STATE_W-1:0] dx_d          [LOOP_STAGES][5];
  logic signed [STATE_W-1:0] cov_d         [LOOP_STAGES][COV_TERMS];
  logic [CHI2_W-1:0]         chi2_d        [LOOP_STAGES][2];
  logic [7:0]                hits_d        [LOOP_STAGES];
  logic                      flag_recip_d  [LOOP_STAGES];
  logic                      flag_sat_d    [LOOP_STAGES];
  logic                      pad_d         [LOOP_STAGES];
  logic                      valid_d       [LOOP_STAGES];
  logic [2:0]                update_d      [LOOP_STAGES];
  logic [1:0]                pass_d        [LOOP_STAGES];
  logic                      load          [LOOP_STAGES];

  // --------------------------------------------------------------------------
  // Slot control decode
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < LOOP_STAGES; k++) begin : control
    logic null_update;
    logic update_end;

    assign null_update              = (update_at[k] < 3'(UPDATES - 1)) && (update_at[k] >= stub_count_at[k]);
    assign update_end               = valid_at[k] && (pass_at[k] == 2'(NP - 1));
    assign slot_valid[k]            = valid_at[k];
    assign slot_first[k]            = pass_at[k] == 2'd0;
    assign slot_compute[k]          = valid_at[k] && (pass_at[k] == 2'd0) && !null_update;
    assign slot_active[k]           = valid_at[k] && !null_update;
    assign slot_beamline[k]         = update_at[k] == 3'(UPDATES - 1);
    assign slot_final[k]            = update_end && (update_at[k] == 3'(UPDATES - 1));
    assign slot_next_fetch[k]       = update_end && (update_at[k] < 3'(STUBS - 1)) && ((update_at[k] + 3'd1) < stub_count_at[k]);
    assign slot_next_beamline[k]    = update_end && (update_at[k] == 3'(STUBS - 1));
    assign slot_pass[k]             = pass_at[k];
    assign slot_update[k]           = update_at[k];
  end

  assign compute_in = entry ? (entry_track[95:93] != 3'd0) : slot_compute[LOOP_STAGES-1];

  // --------------------------------------------------------------------------
  // Stage 0: entry or the slot's previous pass
  // --------------------------------------------------------------------------
  always_comb begin
    if (entry) begin
      for (int i = 0; i < 5; i++) begin
        seed_d[0][i] = entry_track[STATE_W*i +: STATE_W];
        dx_d[0][i]   = '0;
      end
      sector_d[0]     = entry_track[92:90];
      stub_count_d[0] = entry_track[95:93];
      cov_d[0]        = init_cov;
      chi2_d[0][0]    = '0;
      chi2_d[0][1]    = '0;
      hits_d[0]       = entry_hits;
      flag_recip_d[0] = 1'b0;
      flag_sat_d[0]   = 1'b0;
      pad_d[0]        = entry_pad;
    end else begin
      seed_d[0]       = seed_at[LOOP_STAGES-1];
      dx_d[0]         = dx_at[LOOP_STAGES-1];
      sector_d[0]     = sector_at[LOOP_STAGES-1];
      stub_count_d[0] = stub_count_at[LOOP_STAGES-1];
      cov_d[0]        = cov_at[LOOP_STAGES-1];
      chi2_d[0]       = chi2_at[LOOP_STAGES-1];
      hits_d[0]       = hits_at[LOOP_STAGES-1];
      flag_recip_d[0] = flag_recip_at[LOOP_STAGES-1];
      flag_sat_d[0]   = flag_sat_at[LOOP_STAGES-1];
      pad_d[0]        = pad_at[LOOP_STAGES-1];
    end
  end

  assign valid_d[0]  = entry || valid_at[LOOP_STAGES-1];
  assign update_d[0] = entry ? 3'd0 : update_at[LOOP_STAGES-1];
  assign pass_d[0]   = entry ? 2'd0 : pass_at[LOOP_STAGES-1];
  assign load[0]     = valid_d[0];

  // --------------------------------------------------------------------------
  // Stages 1-12: shift, recip flag merged at stage 10
  // --------------------------------------------------------------------------
  for (genvar k = 1; k < LOOP_STAGES - 1; k++) begin : shift
    assign seed_d[k]       = seed_at[k-1];
    assign sector_d[k]     = sector_at[k-1];
    assign stub_count_d[k] = stub_count_at[k-1];
    assign dx_d[k]         = dx_at[k-1];
    assign cov_d[k]        = cov_at[k-1];
    assign chi2_d[k]       = chi2_at[k-1];
    assign hits_d[k]       = hits_at[k-1];
    assign flag_sat_d[k]   = flag_sat_at[k-1];
    assign pad_d[k]        = pad_at[k-1];
    assign valid_d[k]      = valid_at[k-1];
    assign update_d[k]     = update_at[k-1];
    assign pass_d[k]       = pass_at[k-1];
    assign load[k]         = valid_at[k-1];

    if (k == 10) begin : recip_merge
      assign flag_recip_d[k] = flag_recip_at[k-1] || recip_flag_set;
    end else begin : recip_copy
      assign flag_recip_d[k] = flag_recip_at[k-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 13: write-back and counter advance
  // --------------------------------------------------------------------------
  localparam int LAST = LOOP_STAGES - 1;
  localparam int PREV = LOOP_STAGES - 2;

  logic any_clamp;

  assign any_clamp = (|(cov_write & cov_clamp)) || (|(dx_write & dx_clamp)) || (|(chi2_write & chi2_clamp));

  for (genvar t = 0; t < COV_TERMS; t++) begin : cov_writeback
    assign cov_d[LAST][t] = cov_write[t] ? cov_next[t] : cov_at[PREV][t];
  end

  for (genvar i = 0; i < 5; i++) begin : dx_writeback
    assign dx_d[LAST][i] = dx_write[i] ? dx_next[i] : dx_at[PREV][i];
  end

  for (genvar b = 0; b < 2; b++) begin : chi2_writeback
    assign chi2_d[LAST][b] = chi2_write[b] ? chi2_next[b] : chi2_at[PREV][b];
  end

  assign seed_d[LAST]       = seed_at[PREV];
  assign sector_d[LAST]     = sector_at[PREV];
  assign stub_count_d[LAST] = stub_count_at[PREV];
  assign hits_d[LAST]       = hits_at[PREV];
  assign flag_recip_d[LAST] = flag_recip_at[PREV];
  assign flag_sat_d[LAST]   = flag_sat_at[PREV] || any_clamp;
  assign pad_d[LAST]        = pad_at[PREV];
  assign load[LAST]         = valid_at[PREV];

  logic continuing;

  assign continuing      = valid_at[PREV] && !slot_final[PREV];
  assign valid_d[LAST]   = continuing;
  assign pass_d[LAST]    = (continuing && (pass_at[PREV] != 2'(NP - 1))) ? pass_at[PREV] + 2'd1 : 2'd0;
  assign update_d[LAST]  = !continuing ? 3'd0 : (pass_at[PREV] == 2'(NP - 1)) ? update_at[PREV] + 3'd1 : update_at[PREV];

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  // Stage k of the ring holds its state words as stage[k].<word>[index]:
  // seed[0..4] (inv_r, phi0, d0, tanl, z0 of the input track), dx[0..4],
  // cov[0..8] (P00 P01 P02 P11 P12 P22 P33 P34 P44), chi2[0..1]. The slice
  // placement script places each word as a column, stages in ring order.
  // Data words are gated by the valid bit of the slot that enters the stage;
  // valid, update and pass are never gated and are reset.
  for (genvar k = 0; k < LOOP_STAGES; k++) begin : stage
    logic                      gated_clk;
    logic signed [STATE_W-1:0] seed [5];
    logic [2:0]                sector;
    logic [2:0]                stub_count;
    logic signed [STATE_W-1:0] dx [5];
    logic signed [STATE_W-1:0] cov [COV_TERMS];
    logic [CHI2_W-1:0]         chi2 [2];
    logic [7:0]                hits;
    logic                      flag_recip;
    logic                      flag_sat;
    logic                      pad;
    logic                      valid;
    logic [2:0]                update;
    logic [1:0]                pass;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      seed       <= seed_d[k];
      sector     <= sector_d[k];
      stub_count <= stub_count_d[k];
      dx         <= dx_d[k];
      cov        <= cov_d[k];
      chi2       <= chi2_d[k];
      hits       <= hits_d[k];
      flag_recip <= flag_recip_d[k];
      flag_sat   <= flag_sat_d[k];
      pad        <= pad_d[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid  <= 1'b0;
        update <= '0;
        pass   <= '0;
      end else begin
        valid  <= valid_d[k];
        update <= update_d[k];
        pass   <= pass_d[k];
      end
    end

    assign seed_at[k]       = seed;
    assign sector_at[k]     = sector;
    assign stub_count_at[k] = stub_count;
    assign dx_at[k]         = dx;
    assign cov_at[k]        = cov;
    assign chi2_at[k]       = chi2;
    assign hits_at[k]       = hits;
    assign flag_recip_at[k] = flag_recip;
    assign flag_sat_at[k]   = flag_sat;
    assign pad_at[k]        = pad;
    assign valid_at[k]      = valid;
    assign update_at[k]     = update;
    assign pass_at[k]       = pass;
  end

  logic done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= slot_final[PREV];
    end
  end

  // --------------------------------------------------------------------------
  // Views for the datapath
  // --------------------------------------------------------------------------
  assign cov_stage0     = cov_at[0];
  assign dx_stage0      = dx_at[0];
  assign cov_stage1     = cov_at[1];
  assign dx_stage1      = dx_at[1];
  assign cov_stage12    = cov_at[PREV];
  assign dx_stage12     = dx_at[PREV];
  assign chi2_stage12   = chi2_at[PREV];
  assign sector_stage9  = sector_at[9];
  assign d0_stage11     = seed_at[11][2];

  assign done            = done_q;
  assign done_seed       = seed_at[LAST];
  assign done_sector     = sector_at[LAST];
  assign done_stub_count = stub_count_at[LAST];
  assign done_dx         = dx_at[LAST];
  assign done_chi2       = chi2_at[LAST];
  assign done_hits       = hits_at[LAST];
  assign done_flag_recip = flag_recip_at[LAST];
  assign done_flag_sat   = flag_sat_at[LAST];
  assign done_pad        = pad_at[LAST];

  // --------------------------------------------------------------------------
  // Slot register file
  // --------------------------------------------------------------------------
  // Entry s belongs to the slot that passes stage 0 when phase[s] is set, so
  // the slot at stage k is selected by phase[(s + k) % 14]. HP is written at
  // stage 3, MS at stage 4 and 1/S at stage 10 of a first pass, and read at
  // stages 8, 12 and 10 of every later pass.
  localparam int HP_WRITE_STAGE    = 3;
  localparam int MS_WRITE_STAGE    = 4;
  localparam int RECIP_WRITE_STAGE = 10;
  localparam int HP_READ_STAGE     = 8;
  localparam int RECIP_READ_STAGE  = 10;
  localparam int MS_READ_STAGE     = 12;

  logic signed [STATE_W-1:0] hp_entry    [LOOP_STAGES][5];
  logic [9:0]                ms_entry    [LOOP_STAGES];
  logic [STATE_W-1:0]        recip_entry [LOOP_STAGES][2];

  for (genvar s = 0; s < LOOP_STAGES; s++) begin : file_entry
    logic hp_clk;
    logic ms_clk;
    logic signed [STATE_W-1:0] hp [5];
    logic [9:0]                ms;

    clock_gate u_hp_gate (
      .clk         (clk),
      .enable      (slot_compute[HP_WRITE_STAGE-1] && phase[(s + HP_WRITE_STAGE) % LOOP_STAGES]),
      .test_enable (scan_en),
      .gated_clk   (hp_clk)
    );

    clock_gate u_ms_gate (
      .clk         (clk),
      .enable      (slot_compute[MS_WRITE_STAGE-1] && phase[(s + MS_WRITE_STAGE) % LOOP_STAGES]),
      .test_enable (scan_en),
      .gated_clk   (ms_clk)
    );

    always_ff @(posedge hp_clk) begin
      hp <= hp_write_data;
    end

    always_ff @(posedge ms_clk) begin
      ms <= ms_write_data;
    end

    assign hp_entry[s] = hp;
    assign ms_entry[s] = ms;

    // 1/S is only read back on later passes.
    if (NP > 1) begin : recip_file
      logic               recip_clk;
      logic [STATE_W-1:0] recip [2];

      clock_gate u_recip_gate (
        .clk         (clk),
        .enable      (slot_compute[RECIP_WRITE_STAGE-1] && phase[(s + RECIP_WRITE_STAGE) % LOOP_STAGES]),
        .test_enable (scan_en),
        .gated_clk   (recip_clk)
      );

      always_ff @(posedge recip_clk) begin
        recip <= recip_write_data;
      end

      assign recip_entry[s] = recip;
    end else begin : no_recip_file
      assign recip_entry[s] = '{default: '0};
    end
  end

  // One-hot read multiplexers
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      hp_read[i] = '0;
    end
    for (int b = 0; b < 2; b++) begin
      recip_read[b] = '0;
    end
    ms_read = '0;
    for (int s = 0; s < LOOP_STAGES; s++) begin
      for (int i = 0; i < 5; i++) begin
        hp_read[i] = hp_read[i] | (hp_entry[s][i] & {STATE_W{phase[(s + HP_READ_STAGE) % LOOP_STAGES]}});
      end
      for (int b = 0; b < 2; b++) begin
        recip_read[b] = recip_read[b] | (recip_entry[s][b] & {STATE_W{phase[(s + RECIP_READ_STAGE) % LOOP_STAGES]}});
      end
      ms_read = ms_read | (ms_entry[s] & {10{phase[(s + MS_READ_STAGE) % LOOP_STAGES]}});
    end
  end

endmodule
