// ============================================================================
// esker_trf.sv : ESKER-TRF track refitter top level
// ============================================================================

module esker_trf
  import esker_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctrl_rst_n,

  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  output logic          m_axis_tlast,

  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  output logic          ctrl_clk_o,

  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  localparam int TILE_W = $clog2(TILES);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                             core_rst_n;
  logic                             core_reset;
  logic                             ctrl_rst_sync_n;
  logic                             ctrl_hold;
  logic                             ctrl_edge_next;
  logic                             ctrl_reset;
  logic                             ctrl_in_reset;
  logic                             axil_force;
  logic                             ctrl_clk;

  logic                             pause;
  logic                             table_busy;
  logic [STATE_W-1:0]               beamspot_x;
  logic [STATE_W-1:0]               beamspot_y;
  logic [STATE_W-1:0]               bl_var;
  logic [COV_TERMS*STATE_W-1:0]     init_cov;
  logic [7*32-1:0]                  bin_thr;
  logic                             status_stopped;
  logic                             status_empty;
  logic                             status_core_reset;

  logic                             bridge_req;
  logic                             bridge_read;
  logic                             bridge_counter;
  logic [TILE_W-1:0]                bridge_tile;
  logic                             bridge_broadcast;
  logic [MTAB_AW-1:0]               bridge_entry;
  logic [MTAB_W-1:0]                bridge_wdata;
  logic                             bridge_ack;
  logic                             bridge_error;
  logic [31:0]                      bridge_rdata;

  logic                             accept_enable;
  logic                             tile_ready_next;
  logic                             first_ready_next;
  logic                             claim;
  logic                             dispatch;
  logic                             drop;
  logic                             parser_idle;
  logic                             first_open;
  logic [TRK_W-1:0]                 beat0;
  logic [4*STUB_W-1:0]              beat1;
  logic [TILE_W-1:0]                target;
  logic [3:0][31:0]                 counts;
  logic                             result_valid;
  logic [RES_W-1:0]                 result_data;

  logic [STATE_W-1:0]               cfg_bs_x;
  logic [STATE_W-1:0]               cfg_bs_y;
  logic [STATE_W-1:0]               cfg_bl_var;
  logic [COV_TERMS*STATE_W-1:0]     cfg_init_cov;
  logic [7*32-1:0]                  cfg_bin_thr;

  logic [TILES-1:0]                 trk_valid;
  logic                             trk_last;
  logic [TRK_W-1:0]                 trk_data;
  logic [TILES-1:0]                 trk_ready;
  logic [TILES-1:0]                 res_valid;
  logic [TILES-1:0][RES_W-1:0]      res_data;
  logic [TILES-1:0]                 bank_ce;
  logic [TILES-1:0]                 bank_we;
  logic [TILES-1:0][BANK_AW-1:0]    bank_addr;
  logic [TILES-1:0][STUB_W-1:0]     bank_wdata;
  logic [TILES-1:0][STUB_W-1:0]     bank_rdata;
  logic [TILES-1:0]                 mtab_ce;
  logic [TILES-1:0]                 mtab_we;
  logic [TILES-1:0][MTAB_AW-1:0]    mtab_addr;
  logic [TILES-1:0][MTAB_W-1:0]     mtab_wdata;
  logic [TILES-1:0][MTAB_W-1:0]     mtab_rdata;
  logic [TILES-1:0]                 tload_valid;
  logic                             tload_write;
  logic [MTAB_AW-1:0]               tload_addr;
  logic [MTAB_W-1:0]                tload_wdata;
  logic [TILES-1:0][MTAB_W-1:0]     tload_rdata;

  // --------------------------------------------------------------------------
  // Resets and control clock
  // --------------------------------------------------------------------------
  reset_sync u_core_rst_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  assign core_reset = ~core_rst_n;

  reset_sync u_ctrl_rst_sync (
    .clk         (clk),
    .rst_async_n (ctrl_rst_n),
    .rst_sync_n  (ctrl_rst_sync_n)
  );

  control_reset u_control_reset (
    .clk             (clk),
    .ctrl_rst_sync_n (ctrl_rst_sync_n),
    .ctrl_hold       (ctrl_hold),
    .ctrl_edge_next  (ctrl_edge_next),
    .ctrl_reset      (ctrl_reset),
    .ctrl_in_reset   (ctrl_in_reset),
    .axil_force      (axil_force)
  );

  clock_divider u_clock_divider (
    .clk       (clk),
    .hold      (ctrl_hold),
    .test_mode (test_mode),
    .ctrl_clk  (ctrl_clk)
  );

  assign ctrl_clk_o = ctrl_clk;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  register_block u_register_block (
    .ctrl_clk          (ctrl_clk),
    .ctrl_reset        (ctrl_reset),
    .axil_force        (axil_force),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .pause             (pause),
    .table_busy        (table_busy),
    .beamspot_x        (beamspot_x),
    .beamspot_y        (beamspot_y),
    .bl_var            (bl_var),
    .init_cov          (init_cov),
    .bin_thr           (bin_thr),
    .status_stopped    (status_stopped),
    .status_empty      (status_empty),
    .status_core_reset (status_core_reset),
    .bridge_req        (bridge_req),
    .bridge_read       (bridge_read),
    .bridge_counter    (bridge_counter),
    .bridge_tile       (bridge_tile),
    .bridge_broadcast  (bridge_broadcast),
    .bridge_entry      (bridge_entry),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack        (bridge_ack),
    .bridge_error      (bridge_error),
    .bridge_rdata      (bridge_rdata)
  );

  core_bridge u_core_bridge (
    .clk               (clk),
    .core_reset        (core_reset),
    .ctrl_in_reset     (ctrl_in_reset),
    .ctrl_edge_next    (ctrl_edge_next),
    .pause             (pause),
    .table_busy        (table_busy),
    .beamspot_x        (beamspot_x),
    .beamspot_y        (beamspot_y),
    .bl_var            (bl_var),
    .init_cov          (init_cov),
    .bin_thr           (bin_thr),
    .bridge_req        (bridge_req),
    .bridge_read       (bridge_read),
    .bridge_counter    (bridge_counter),
    .bridge_tile       (bridge_tile),
    .bridge_broadcast  (bridge_broadcast),
    .bridge_entry      (bridge_entry),
    .bridge_wdata      (bridge_wdata),
    .bridge_ack        (bridge_ack),
    .bridge_error      (bridge_error),
    .bridge_rdata      (bridge_rdata),
    .status_stopped    (status_stopped),
    .status_empty      (status_empty),
    .status_core_reset (status_core_reset),
    .parser_idle       (parser_idle),
    .first_open        (first_open),
    .dispatch          (dispatch),
    .output_valid      (m_axis_tvalid),
    .counts            (counts),
    .accept_enable     (accept_enable),
    .cfg_bs_x          (cfg_bs_x),
    .cfg_bs_y          (cfg_bs_y),
    .cfg_bl_var        (cfg_bl_var),
    .cfg_init_cov      (cfg_init_cov),
    .cfg_bin_thr       (cfg_bin_thr),
    .tload_valid       (tload_valid),
    .tload_write       (tload_write),
    .tload_addr        (tload_addr),
    .tload_wdata       (tload_wdata),
    .tload_rdata       (tload_rdata)
  );

  track_counters u_track_counters (
    .clk           (clk),
    .core_reset    (core_reset),
    .count_in      (dispatch),
    .count_out     (m_axis_tvalid),
    .count_drop    (drop),
    .count_flagged (m_axis_tvalid & (m_axis_tdata[110] | m_axis_tdata[111])),
    .counts        (counts)
  );

  // --------------------------------------------------------------------------
  // Input path
  // --------------------------------------------------------------------------
  stream_parser u_stream_parser (
    .clk              (clk),
    .core_reset       (core_reset),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .accept_enable    (accept_enable),
    .tile_ready_next  (tile_ready_next),
    .first_ready_next (first_ready_next),
    .claim            (claim),
    .dispatch         (dispatch),
    .drop             (drop),
    .beat0            (beat0),
    .beat1            (beat1),
    .idle             (parser_idle),
    .first_open       (first_open)
  );

  track_dispatcher u_track_dispatcher (
    .clk              (clk),
    .core_reset       (core_reset),
    .trk_ready        (trk_ready),
    .claim            (claim),
    .target           (target),
    .tile_ready_next  (tile_ready_next),
    .first_ready_next (first_ready_next)
  );

  spine_feeder u_spine_feeder (
    .clk        (clk),
    .core_reset (core_reset),
    .send       (dispatch),
    .target     (target),
    .beat0      (beat0),
    .beat1      (beat1),
    .trk_valid  (trk_valid),
    .trk_last   (trk_last),
    .trk_data   (trk_data)
  );

  // --------------------------------------------------------------------------
  // Output path
  // --------------------------------------------------------------------------
  result_collector u_result_collector (
    .clk          (clk),
    .core_reset   (core_reset),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  output_repacker u_output_repacker (
    .clk           (clk),
    .core_reset    (core_reset),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .bin_thr       (cfg_bin_thr),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast)
  );

  // --------------------------------------------------------------------------
  // Refit tiles
  // --------------------------------------------------------------------------
  refit_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trk_valid    (trk_valid[0]),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ready    (trk_ready[0]),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[0]),
    .bank_ce      (bank_ce[0]),
    .bank_we      (bank_we[0]),
    .bank_addr    (bank_addr[0]),
    .bank_wdata   (bank_wdata[0]),
    .bank_rdata   (bank_rdata[0]),
    .mtab_ce      (mtab_ce[0]),
    .mtab_we      (mtab_we[0]),
    .mtab_addr    (mtab_addr[0]),
    .mtab_wdata   (mtab_wdata[0]),
    .mtab_rdata   (mtab_rdata[0]),
    .cfg_bs_x     (cfg_bs_x),
    .cfg_bs_y     (cfg_bs_y),
    .cfg_bl_var   (cfg_bl_var),
    .cfg_init_cov (cfg_init_cov),
    .tload_valid  (tload_valid[0]),
    .tload_write  (tload_write),
    .tload_addr   (tload_addr),
    .tload_wdata  (tload_wdata),
    .tload_rdata  (tload_rdata[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  refit_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trk_valid    (trk_valid[1]),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ready    (trk_ready[1]),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[1]),
    .bank_ce      (bank_ce[1]),
    .bank_we      (bank_we[1]),
    .bank_addr    (bank_addr[1]),
    .bank_wdata   (bank_wdata[1]),
    .bank_rdata   (bank_rdata[1]),
    .mtab_ce      (mtab_ce[1]),
    .mtab_we      (mtab_we[1]),
    .mtab_addr    (mtab_addr[1]),
    .mtab_wdata   (mtab_wdata[1]),
    .mtab_rdata   (mtab_rdata[1]),
    .cfg_bs_x     (cfg_bs_x),
    .cfg_bs_y     (cfg_bs_y),
    .cfg_bl_var   (cfg_bl_var),
    .cfg_init_cov (cfg_init_cov),
    .tload_valid  (tload_valid[1]),
    .tload_write  (tload_write),
    .tload_addr   (tload_addr),
    .tload_wdata  (tload_wdata),
    .tload_rdata  (tload_rdata[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  refit_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trk_valid    (trk_valid[2]),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ready    (trk_ready[2]),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[2]),
    .bank_ce      (bank_ce[2]),
    .bank_we      (bank_we[2]),
    .bank_addr    (bank_addr[2]),
    .bank_wdata   (bank_wdata[2]),
    .bank_rdata   (bank_rdata[2]),
    .mtab_ce      (mtab_ce[2]),
    .mtab_we      (mtab_we[2]),
    .mtab_addr    (mtab_addr[2]),
    .mtab_wdata   (mtab_wdata[2]),
    .mtab_rdata   (mtab_rdata[2]),
    .cfg_bs_x     (cfg_bs_x),
    .cfg_bs_y     (cfg_bs_y),
    .cfg_bl_var   (cfg_bl_var),
    .cfg_init_cov (cfg_init_cov),
    .tload_valid  (tload_valid[2]),
    .tload_write  (tload_write),
    .tload_addr   (tload_addr),
    .tload_wdata  (tload_wdata),
    .tload_rdata  (tload_rdata[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  refit_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trk_valid    (trk_valid[3]),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ready    (trk_ready[3]),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[3]),
    .bank_ce      (bank_ce[3]),
    .bank_we      (bank_we[3]),
    .bank_addr    (bank_addr[3]),
    .bank_wdata   (bank_wdata[3]),
    .bank_rdata   (bank_rdata[3]),
    .mtab_ce      (mtab_ce[3]),
    .mtab_we      (mtab_we[3]),
    .mtab_addr    (mtab_addr[3]),
    .mtab_wdata   (mtab_wdata[3]),
    .mtab_rdata   (mtab_rdata[3]),
    .cfg_bs_x     (cfg_bs_x),
    .cfg_bs_y     (cfg_bs_y),
    .cfg_bl_var   (cfg_bl_var),
    .cfg_init_cov (cfg_init_cov),
    .tload_valid  (tload_valid[3]),
    .tload_write  (tload_write),
    .tload_addr   (tload_addr),
    .tload_wdata  (tload_wdata),
    .tload_rdata  (tload_rdata[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  refit_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trk_valid    (trk_valid[4]),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ready    (trk_ready[4]),
    .res_valid    (res_valid[4]),
    .res_data     (res_data[4]),
    .bank_ce      (bank_ce[4]),
    .bank_we      (bank_we[4]),
    .bank_addr    (bank_addr[4]),
    .bank_wdata   (bank_wdata[4]),
    .bank_rdata   (bank_rdata[4]),
    .mtab_ce      (mtab_ce[4]),
    .mtab_we      (mtab_we[4]),
    .mtab_addr    (mtab_addr[4]),
    .mtab_wdata   (mtab_wdata[4]),
    .mtab_rdata   (mtab_rdata[4]),
    .cfg_bs_x     (cfg_bs_x),
    .cfg_bs_y     (cfg_bs_y),
    .cfg_bl_var   (cfg_bl_var),
    .cfg_init_cov (cfg_init_cov),
    .tload_valid  (tload_valid[4]),
    .tload_write  (tload_write),
    .tload_addr   (tload_addr),
    .tload_wdata  (tload_wdata),
    .tload_rdata  (tload_rdata[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  refit_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trk_valid    (trk_valid[5]),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ready    (trk_ready[5]),
    .res_valid    (res_valid[5]),
    .res_data     (res_data[5]),
    .bank_ce      (bank_ce[5]),
    .bank_we      (bank_we[5]),
    .bank_addr    (bank_addr[5]),
    .bank_wdata   (bank_wdata[5]),
    .bank_rdata   (bank_rdata[5]),
    .mtab_ce      (mtab_ce[5]),
    .mtab_we      (mtab_we[5]),
    .mtab_addr    (mtab_addr[5]),
    .mtab_wdata   (mtab_wdata[5]),
    .mtab_rdata   (mtab_rdata[5]),
    .cfg_bs_x     (cfg_bs_x),
    .cfg_bs_y     (cfg_bs_y),
    .cfg_bl_var   (cfg_bl_var),
    .cfg_init_cov (cfg_init_cov),
    .tload_valid  (tload_valid[5]),
    .tload_write  (tload_write),
    .tload_addr   (tload_addr),
    .tload_wdata  (tload_wdata),
    .tload_rdata  (tload_rdata[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  refit_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trk_valid    (trk_valid[6]),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ready    (trk_ready[6]),
    .res_valid    (res_valid[6]),
    .res_data     (res_data[6]),
    .bank_ce      (bank_ce[6]),
    .bank_we      (bank_we[6]),
    .bank_addr    (bank_addr[6]),
    .bank_wdata   (bank_wdata[6]),
    .bank_rdata   (bank_rdata[6]),
    .mtab_ce      (mtab_ce[6]),
    .mtab_we      (mtab_we[6]),
    .mtab_addr    (mtab_addr[6]),
    .mtab_wdata   (mtab_wdata[6]),
    .mtab_rdata   (mtab_rdata[6]),
    .cfg_bs_x     (cfg_bs_x),
    .cfg_bs_y     (cfg_bs_y),
    .cfg_bl_var   (cfg_bl_var),
    .cfg_init_cov (cfg_init_cov),
    .tload_valid  (tload_valid[6]),
    .tload_write  (tload_write),
    .tload_addr   (tload_addr),
    .tload_wdata  (tload_wdata),
    .tload_rdata  (tload_rdata[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  refit_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .trk_valid    (trk_valid[7]),
    .trk_last     (trk_last),
    .trk_data     (trk_data),
    .trk_ready    (trk_ready[7]),
    .res_valid    (res_valid[7]),
    .res_data     (res_data[7]),
    .bank_ce      (bank_ce[7]),
    .bank_we      (bank_we[7]),
    .bank_addr    (bank_addr[7]),
    .bank_wdata   (bank_wdata[7]),
    .bank_rdata   (bank_rdata[7]),
    .mtab_ce      (mtab_ce[7]),
    .mtab_we      (mtab_we[7]),
    .mtab_addr    (mtab_addr[7]),
    .mtab_wdata   (mtab_wdata[7]),
    .mtab_rdata   (mtab_rdata[7]),
    .cfg_bs_x     (cfg_bs_x),
    .cfg_bs_y     (cfg_bs_y),
    .cfg_bl_var   (cfg_bl_var),
    .cfg_init_cov (cfg_init_cov),
    .tload_valid  (tload_valid[7]),
    .tload_write  (tload_write),
    .tload_addr   (tload_addr),
    .tload_wdata  (tload_wdata),
    .tload_rdata  (tload_rdata[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // The top's own four chains are stitched after placement.
  assign scan_out[35:32] = '0;

  // --------------------------------------------------------------------------
  // Stub banks and material tables
  // --------------------------------------------------------------------------
  stub_bank u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  material_table u_mtab_0 (
    .clk   (clk),
    .ce    (mtab_ce[0]),
    .we    (mtab_we[0]),
    .addr  (mtab_addr[0]),
    .wdata (mtab_wdata[0]),
    .rdata (mtab_rdata[0])
  );

  stub_bank u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  material_table u_mtab_1 (
    .clk   (clk),
    .ce    (mtab_ce[1]),
    .we    (mtab_we[1]),
    .addr  (mtab_addr[1]),
    .wdata (mtab_wdata[1]),
    .rdata (mtab_rdata[1])
  );

  stub_bank u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  material_table u_mtab_2 (
    .clk   (clk),
    .ce    (mtab_ce[2]),
    .we    (mtab_we[2]),
    .addr  (mtab_addr[2]),
    .wdata (mtab_wdata[2]),
    .rdata (mtab_rdata[2])
  );

  stub_bank u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  material_table u_mtab_3 (
    .clk   (clk),
    .ce    (mtab_ce[3]),
    .we    (mtab_we[3]),
    .addr  (mtab_addr[3]),
    .wdata (mtab_wdata[3]),
    .rdata (mtab_rdata[3])
  );

  stub_bank u_bank_4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  material_table u_mtab_4 (
    .clk   (clk),
    .ce    (mtab_ce[4]),
    .we    (mtab_we[4]),
    .addr  (mtab_addr[4]),
    .wdata (mtab_wdata[4]),
    .rdata (mtab_rdata[4])
  );

  stub_bank u_bank_5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  material_table u_mtab_5 (
    .clk   (clk),
    .ce    (mtab_ce[5]),
    .we    (mtab_we[5]),
    .addr  (mtab_addr[5]),
    .wdata (mtab_wdata[5]),
    .rdata (mtab_rdata[5])
  );

  stub_bank u_bank_6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  material_table u_mtab_6 (
    .clk   (clk),
    .ce    (mtab_ce[6]),
    .we    (mtab_we[6]),
    .addr  (mtab_addr[6]),
    .wdata (mtab_wdata[6]),
    .rdata (mtab_rdata[6])
  );

  stub_bank u_bank_7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  material_table u_mtab_7 (
    .clk   (clk),
    .ce    (mtab_ce[7]),
    .we    (mtab_we[7]),
    .addr  (mtab_addr[7]),
    .wdata (mtab_wdata[7]),
    .rdata (mtab_rdata[7])
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The check is off while rst_n is low and until the core leaves reset, so a
  // random power-up state is never judged.
  one_result_per_cycle : assert property (@(posedge clk) disable iff (!rst_n || core_reset)
    $onehot0(res_valid));

endmodule
