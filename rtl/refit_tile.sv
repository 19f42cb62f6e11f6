// ============================================================================
// refit_tile.sv : Kalman refit tile, 14-stage barrel of tracks
// ============================================================================

module refit_tile
  import esker_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          trk_valid,
  input  logic                          trk_last,
  input  logic [TRK_W-1:0]              trk_data,
  output logic                          trk_ready,

  output logic                          res_valid,
  output logic [RES_W-1:0]              res_data,

  output logic                          bank_ce,
  output logic                          bank_we,
  output logic [BANK_AW-1:0]            bank_addr,
  output logic [STUB_W-1:0]             bank_wdata,
  input  logic [STUB_W-1:0]             bank_rdata,

  output logic                          mtab_ce,
  output logic                          mtab_we,
  output logic [MTAB_AW-1:0]            mtab_addr,
  output logic [MTAB_W-1:0]             mtab_wdata,
  input  logic [MTAB_W-1:0]             mtab_rdata,

  input  logic signed [STATE_W-1:0]     cfg_bs_x,
  input  logic signed [STATE_W-1:0]     cfg_bs_y,
  input  logic [STATE_W-1:0]            cfg_bl_var,
  input  logic [STATE_W*COV_TERMS-1:0]  cfg_init_cov,

  input  logic                          tload_valid,
  input  logic                          tload_write,
  input  logic [MTAB_AW-1:0]            tload_addr,
  input  logic [MTAB_W-1:0]             tload_wdata,
  output logic [MTAB_W-1:0]             tload_rdata,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  logic [LOOP_STAGES-1:0]    phase;
  logic [LOOP_STAGES-1:0]    slot_valid;
  logic [LOOP_STAGES-1:0]    slot_first;
  logic [LOOP_STAGES-1:0]    slot_compute;
  logic [LOOP_STAGES-1:0]    slot_active;
  logic [LOOP_STAGES-1:0]    slot_beamline;
  logic [LOOP_STAGES-1:0]    slot_final;
  logic [LOOP_STAGES-1:0]    slot_next_fetch;
  logic [LOOP_STAGES-1:0]    slot_next_beamline;
  logic [1:0]                slot_pass [LOOP_STAGES];
  logic [2:0]                slot_update [LOOP_STAGES];
  logic                      compute_in;

  logic signed [STATE_W-1:0] bs_x;
  logic signed [STATE_W-1:0] bs_y;
  logic [STATE_W-1:0]        bl_var;
  logic signed [STATE_W-1:0] init_cov [COV_TERMS];

  logic                      entry;
  logic [TRACK_W-1:0]        entry_track;
  logic [STUB_W-1:0]         entry_stub;
  logic [7:0]                entry_hits;
  logic                      entry_pad;
  logic signed [COEF_W-1:0]  entry_coef_c;
  logic signed [COEF_W-1:0]  entry_coef_d;
  logic signed [COEF_W-1:0]  entry_coef_t;

  logic signed [STATE_W-1:0] cov_stage0 [COV_TERMS];
  logic signed [STATE_W-1:0] dx_stage0 [5];
  logic signed [STATE_W-1:0] cov_stage1 [COV_TERMS];
  logic signed [STATE_W-1:0] dx_stage1 [5];
  logic signed [STATE_W-1:0] cov_stage12 [COV_TERMS];
  logic signed [STATE_W-1:0] dx_stage12 [5];
  logic [CHI2_W-1:0]         chi2_stage12 [2];
  logic [2:0]                sector_stage9;
  logic signed [STATE_W-1:0] d0_stage11;

  logic signed [STATE_W-1:0] hp_stage2 [5];
  logic [9:0]                ms_stage3;
  logic                      recip_flag_set;
  logic [STATE_W-1:0]        recip_stage9 [2];
  logic [STATE_W-1:0]        recip_stage10 [2];
  logic signed [STATE_W-1:0] residual_stage8 [2];
  logic signed [STATE_W-1:0] hp_read [5];
  logic [STATE_W-1:0]        recip_read [2];
  logic [9:0]                ms_read;

  logic signed [STATE_W-1:0] cov_next [COV_TERMS];
  logic [COV_TERMS-1:0]      cov_clamp;
  logic [COV_TERMS-1:0]      cov_write;
  logic signed [STATE_W-1:0] dx_next [5];
  logic [4:0]                dx_clamp;
  logic [4:0]                dx_write;
  logic [CHI2_W-1:0]         chi2_next [2];
  logic [1:0]                chi2_clamp;
  logic [1:0]                chi2_write;

  logic                      mtab_read;
  logic [MTAB_AW-1:0]        mtab_read_addr;

  logic                      done;
  logic signed [STATE_W-1:0] done_seed [5];
  logic [2:0]                done_sector;
  logic [2:0]                done_stub_count;
  logic signed [STATE_W-1:0] done_dx [5];
  logic [CHI2_W-1:0]         done_chi2 [2];
  logic [7:0]                done_hits;
  logic                      done_flag_recip;
  logic                      done_flag_sat;
  logic                      done_pad;

  // --------------------------------------------------------------------------
  // Update sequencer
  // --------------------------------------------------------------------------
  update_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .trk_valid       (trk_valid),
    .trk_last        (trk_last),
    .trk_data        (trk_data),
    .trk_ready       (trk_ready),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .mtab_ce         (mtab_ce),
    .mtab_we         (mtab_we),
    .mtab_addr       (mtab_addr),
    .mtab_wdata      (mtab_wdata),
    .mtab_rdata      (mtab_rdata),
    .mtab_read       (mtab_read),
    .mtab_read_addr  (mtab_read_addr),
    .tload_valid     (tload_valid),
    .tload_write     (tload_write),
    .tload_addr      (tload_addr),
    .tload_wdata     (tload_wdata),
    .tload_rdata     (tload_rdata),
    .cfg_bs_x        (cfg_bs_x),
    .cfg_bs_y        (cfg_bs_y),
    .cfg_bl_var      (cfg_bl_var),
    .cfg_init_cov    (cfg_init_cov),
    .bs_x            (bs_x),
    .bs_y            (bs_y),
    .bl_var          (bl_var),
    .init_cov        (init_cov),
    .phase           (phase),
    .slot_valid      (slot_valid),
    .slot_final      (slot_final),
    .slot_next_fetch (slot_next_fetch),
    .slot_update     (slot_update),
    .entry           (entry),
    .entry_track     (entry_track),
    .entry_stub      (entry_stub),
    .entry_hits      (entry_hits),
    .entry_pad       (entry_pad),
    .entry_coef_c    (entry_coef_c),
    .entry_coef_d    (entry_coef_d),
    .entry_coef_t    (entry_coef_t),
    .done            (done),
    .done_seed       (done_seed),
    .done_sector     (done_sector),
    .done_stub_count (done_stub_count),
    .done_dx         (done_dx),
    .done_chi2       (done_chi2),
    .done_hits       (done_hits),
    .done_flag_recip (done_flag_recip),
    .done_flag_sat   (done_flag_sat),
    .done_pad        (done_pad)
  );

  // --------------------------------------------------------------------------
  // State pipeline
  // --------------------------------------------------------------------------
  state_pipeline u_state (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .entry              (entry),
    .entry_track        (entry_track),
    .entry_hits         (entry_hits),
    .entry_pad          (entry_pad),
    .init_cov           (init_cov),
    .cov_next           (cov_next),
    .cov_clamp          (cov_clamp),
    .cov_write          (cov_write),
    .dx_next            (dx_next),
    .dx_clamp           (dx_clamp),
    .dx_write           (dx_write),
    .chi2_next          (chi2_next),
    .chi2_clamp         (chi2_clamp),
    .chi2_write         (chi2_write),
    .recip_flag_set     (recip_flag_set),
    .hp_write_data      (hp_stage2),
    .ms_write_data      (ms_stage3),
    .recip_write_data   (recip_stage9),
    .hp_read            (hp_read),
    .recip_read         (recip_read),
    .ms_read            (ms_read),
    .slot_valid         (slot_valid),
    .slot_first         (slot_first),
    .slot_compute       (slot_compute),
    .slot_active        (slot_active),
    .slot_beamline      (slot_beamline),
    .slot_final         (slot_final),
    .slot_next_fetch    (slot_next_fetch),
    .slot_next_beamline (slot_next_beamline),
    .slot_pass          (slot_pass),
    .slot_update        (slot_update),
    .compute_in         (compute_in),
    .cov_stage0         (cov_stage0),
    .dx_stage0          (dx_stage0),
    .cov_stage1         (cov_stage1),
    .dx_stage1          (dx_stage1),
    .cov_stage12        (cov_stage12),
    .dx_stage12         (dx_stage12),
    .chi2_stage12       (chi2_stage12),
    .sector_stage9      (sector_stage9),
    .d0_stage11         (d0_stage11),
    .done               (done),
    .done_seed          (done_seed),
    .done_sector        (done_sector),
    .done_stub_count    (done_stub_count),
    .done_dx            (done_dx),
    .done_chi2          (done_chi2),
    .done_hits          (done_hits),
    .done_flag_recip    (done_flag_recip),
    .done_flag_sat      (done_flag_sat),
    .done_pad           (done_pad)
  );

  // --------------------------------------------------------------------------
  // Residual, gain and reciprocal stage
  // --------------------------------------------------------------------------
  gain_stage u_gain (
    .clk                (clk),
    .scan_en            (scan_en),
    .slot_compute       (slot_compute),
    .slot_beamline      (slot_beamline),
    .slot_next_fetch    (slot_next_fetch),
    .slot_next_beamline (slot_next_beamline),
    .compute_in         (compute_in),
    .entry              (entry),
    .entry_stub         (entry_stub),
    .entry_coef_c       (entry_coef_c),
    .entry_coef_d       (entry_coef_d),
    .entry_coef_t       (entry_coef_t),
    .cov_stage0         (cov_stage0),
    .dx_stage0          (dx_stage0),
    .cov_stage1         (cov_stage1),
    .dx_stage1          (dx_stage1),
    .dx_stage12         (dx_stage12),
    .sector_stage9      (sector_stage9),
    .d0_stage11         (d0_stage11),
    .hp_read            (hp_read),
    .bs_x               (bs_x),
    .bs_y               (bs_y),
    .bl_var             (bl_var),
    .bank_rdata         (bank_rdata),
    .mtab_rdata         (mtab_rdata),
    .mtab_read          (mtab_read),
    .mtab_read_addr     (mtab_read_addr),
    .hp_stage2          (hp_stage2),
    .ms_stage3          (ms_stage3),
    .recip_flag_set     (recip_flag_set),
    .recip_stage9       (recip_stage9),
    .recip_stage10      (recip_stage10),
    .residual_stage8    (residual_stage8),
    .dx_next            (dx_next),
    .dx_clamp           (dx_clamp),
    .dx_write           (dx_write)
  );

  // --------------------------------------------------------------------------
  // Covariance update engine
  // --------------------------------------------------------------------------
  cov_update_engine u_cov (
    .clk           (clk),
    .scan_en       (scan_en),
    .slot_active   (slot_active),
    .slot_first    (slot_first),
    .slot_beamline (slot_beamline),
    .slot_pass     (slot_pass),
    .hp_read       (hp_read),
    .recip_new     (recip_stage9),
    .recip_read    (recip_read),
    .ms_read       (ms_read),
    .cov_stage12   (cov_stage12),
    .cov_next      (cov_next),
    .cov_clamp     (cov_clamp),
    .cov_write     (cov_write)
  );

  // --------------------------------------------------------------------------
  // Chi-square accumulator
  // --------------------------------------------------------------------------
  chi2_accumulator u_chi2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .slot_compute    (slot_compute),
    .slot_beamline   (slot_beamline),
    .residual_stage8 (residual_stage8),
    .recip_stage10   (recip_stage10),
    .chi2_stage12    (chi2_stage12),
    .chi2_next       (chi2_next),
    .chi2_clamp      (chi2_clamp),
    .chi2_write      (chi2_write)
  );

endmodule
