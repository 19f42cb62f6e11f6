// ============================================================================
// register_block.sv : AXI4-Lite slave and control registers
// ============================================================================

module register_block
  import esker_pkg::*;
(
  input  logic                           ctrl_clk,
  input  logic                           ctrl_reset,
  input  logic                           axil_force,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                    s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           s_axil_awvalid,
  output logic                           s_axil_awready,
  input  logic [31:0]                    s_axil_wdata,
  input  logic                           s_axil_wvalid,
  output logic                           s_axil_wready,
  output logic [1:0]                     s_axil_bresp,
  output logic                           s_axil_bvalid,
  input  logic                           s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                    s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           s_axil_arvalid,
  output logic                           s_axil_arready,
  output logic [31:0]                    s_axil_rdata,
  output logic [1:0]                     s_axil_rresp,
  output logic                           s_axil_rvalid,
  input  logic                           s_axil_rready,

  output logic                           pause,
  output logic                           table_busy,
  output logic [STATE_W-1:0]             beamspot_x,
  output logic [STATE_W-1:0]             beamspot_y,
  output logic [STATE_W-1:0]             bl_var,
  output logic [COV_TERMS*STATE_W-1:0]   init_cov,
  output logic [7*32-1:0]                bin_thr,

  input  logic                           status_stopped,
  input  logic                           status_empty,
  input  logic                           status_core_reset,

  output logic                           bridge_req,
  output logic                           bridge_read,
  output logic                           bridge_counter,
  output logic [$clog2(TILES)-1:0]       bridge_tile,
  output logic                           bridge_broadcast,
  output logic [MTAB_AW-1:0]             bridge_entry,
  output logic [MTAB_W-1:0]              bridge_wdata,
  input  logic                           bridge_ack,
  input  logic                           bridge_error,
  input  logic [31:0]                    bridge_rdata
);

  localparam int TILE_W = $clog2(TILES);
  localparam int BINS   = 7;

  // --------------------------------------------------------------------------
  // Register map, word addresses
  // --------------------------------------------------------------------------
  // Bits [1:0] of the byte address are not decoded.
  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_STATUS     = 10'h001;
  localparam logic [9:0] WORD_BUILD      = 10'h002;
  localparam logic [9:0] WORD_BEAMSPOT_X = 10'h004;
  localparam logic [9:0] WORD_BEAMSPOT_Y = 10'h005;
  localparam logic [9:0] WORD_BL_VAR     = 10'h006;
  localparam logic [9:0] WORD_INIT_COV   = 10'h008;
  localparam logic [9:0] WORD_BIN_THR    = 10'h018;
  localparam logic [9:0] WORD_TABLE_ADDR = 10'h020;
  localparam logic [9:0] WORD_TABLE_DATA = 10'h021;
  localparam logic [9:0] WORD_COUNTER    = 10'h040;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] BUILD_VALUE = {16'hE5C7, 8'(PASSES_PER_UPDATE), 8'(COV_TERMS_PER_PASS)};

  localparam logic [STATE_W-1:0] BL_VAR_RESET     = STATE_W'(4096);
  localparam logic [STATE_W-1:0] INIT_COV_DIAG    = STATE_W'(8192);
  localparam logic [8:0]         INIT_COV_ON_DIAG = 9'b101101001;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                                pause_q;
  logic [STATE_W-1:0]                  beamspot_x_q;
  logic [STATE_W-1:0]                  beamspot_y_q;
  logic [STATE_W-1:0]                  bl_var_q;
  logic [COV_TERMS-1:0][STATE_W-1:0]   init_cov_q;
  logic [BINS-1:0][31:0]               bin_thr_q;
  logic [MTAB_AW-1:0]                  table_entry_q;
  logic [TILE_W-1:0]                   table_tile_q;
  logic                                table_broadcast_q;

  logic                                config_open;
  logic                                table_open;

  logic                                awready_q;
  logic                                wready_q;
  logic                                aw_full_q;
  logic                                w_full_q;
  logic [9:0]                          aw_word_q;
  logic [31:0]                         w_data_q;
  logic                                aw_take;
  logic                                w_take;
  logic                                b_take;
  logic                                aw_full_next;
  logic                                w_full_next;
  logic                                write_guarded;
  logic                                write_allowed;
  logic                                write_exec;
  logic                                write_to_bridge;
  logic                                write_pending_q;
  logic                                bvalid_q;
  logic [1:0]                          bresp_q;
  logic [MTAB_AW-1:0]                  write_entry_q;
  logic [TILE_W-1:0]                   write_tile_q;
  logic                                write_broadcast_q;

  logic                                arready_q;
  logic                                ar_full_q;
  logic [9:0]                          ar_word_q;
  logic                                ar_take;
  logic                                r_take;
  logic                                ar_full_next;
  logic                                read_exec;
  logic                                read_table;
  logic                                read_counter;
  logic                                read_local;
  logic [31:0]                         read_value;
  logic                                read_pending_q;
  logic                                read_counter_q;
  logic                                read_older_q;
  logic                                rvalid_q;
  logic [1:0]                          rresp_q;
  logic [31:0]                         rdata_q;
  logic [MTAB_AW-1:0]                  read_entry_q;
  logic [TILE_W-1:0]                   read_tile_q;

  logic                                bridge_req_q;
  logic                                bridge_read_q;
  logic                                bridge_idle;
  logic                                bridge_done;
  logic                                issue_read;
  logic                                issue_write;

  // --------------------------------------------------------------------------
  // Access guards
  // --------------------------------------------------------------------------
  assign config_open = pause_q & status_stopped & status_empty;
  assign table_open  = config_open & ~status_core_reset;

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------
  // Both halves are held until the response is taken, so a second write
  // waits at the ready outputs.
  assign aw_take = s_axil_awvalid & awready_q;
  assign w_take  = s_axil_wvalid & wready_q;
  assign b_take  = bvalid_q & s_axil_bready;

  assign aw_full_next = b_take ? 1'b0 : (aw_full_q | aw_take);
  assign w_full_next  = b_take ? 1'b0 : (w_full_q | w_take);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      awready_q <= ~aw_full_next;
      wready_q  <= ~w_full_next;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_take) begin
      aw_word_q <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Write execution
  // --------------------------------------------------------------------------
  always_comb begin
    write_guarded = (aw_word_q == WORD_BEAMSPOT_X)
                  | (aw_word_q == WORD_BEAMSPOT_Y)
                  | (aw_word_q == WORD_BL_VAR)
                  | (aw_word_q >= WORD_INIT_COV && aw_word_q < WORD_INIT_COV + 10'(COV_TERMS))
                  | (aw_word_q >= WORD_BIN_THR && aw_word_q < WORD_BIN_THR + 10'(BINS));
    write_allowed = (aw_word_q == WORD_CTRL)
                  | (aw_word_q == WORD_TABLE_ADDR)
                  | (write_guarded & config_open);
  end

  assign write_exec      = aw_full_q & w_full_q & ~write_pending_q & ~bvalid_q;
  assign write_to_bridge = write_exec & (aw_word_q == WORD_TABLE_DATA) & table_open;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      pause_q           <= 1'b1;
      beamspot_x_q      <= '0;
      beamspot_y_q      <= '0;
      bl_var_q          <= BL_VAR_RESET;
      table_entry_q     <= '0;
      table_tile_q      <= '0;
      table_broadcast_q <= 1'b0;
      for (int term = 0; term < COV_TERMS; term++) begin
        init_cov_q[term] <= INIT_COV_ON_DIAG[term] ? INIT_COV_DIAG : '0;
      end
      for (int bin = 0; bin < BINS; bin++) begin
        bin_thr_q[bin] <= {16'(32 << bin), 16'(32 << bin)};
      end
    end else if (write_exec) begin
      if (aw_word_q == WORD_CTRL) begin
        pause_q <= w_data_q[0];
      end
      if (aw_word_q == WORD_TABLE_ADDR) begin
        table_entry_q     <= w_data_q[MTAB_AW-1:0];
        table_tile_q      <= w_data_q[8+:TILE_W];
        table_broadcast_q <= w_data_q[16];
      end
      if (write_guarded && config_open) begin
        if (aw_word_q == WORD_BEAMSPOT_X) begin
          beamspot_x_q <= w_data_q[STATE_W-1:0];
        end
        if (aw_word_q == WORD_BEAMSPOT_Y) begin
          beamspot_y_q <= w_data_q[STATE_W-1:0];
        end
        if (aw_word_q == WORD_BL_VAR) begin
          bl_var_q <= w_data_q[STATE_W-1:0];
        end
        for (int term = 0; term < COV_TERMS; term++) begin
          if (aw_word_q == WORD_INIT_COV + 10'(term)) begin
            init_cov_q[term] <= w_data_q[STATE_W-1:0];
          end
        end
        for (int bin = 0; bin < BINS; bin++) begin
          if (aw_word_q == WORD_BIN_THR + 10'(bin)) begin
            bin_thr_q[bin] <= w_data_q;
          end
        end
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (write_to_bridge) begin
      write_entry_q     <= table_entry_q;
      write_tile_q      <= table_tile_q;
      write_broadcast_q <= table_broadcast_q;
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      write_pending_q <= 1'b0;
      bvalid_q        <= 1'b0;
      bresp_q         <= RESP_OKAY;
    end else if (write_exec) begin
      write_pending_q <= write_to_bridge;
      bvalid_q        <= ~write_to_bridge;
      bresp_q         <= write_allowed ? RESP_OKAY : RESP_SLVERR;
    end else if (bridge_done && !bridge_read_q) begin
      write_pending_q <= 1'b0;
      bvalid_q        <= 1'b1;
      bresp_q         <= bridge_error ? RESP_SLVERR : RESP_OKAY;
    end else if (b_take) begin
      bvalid_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------
  assign ar_take      = s_axil_arvalid & arready_q;
  assign r_take       = rvalid_q & s_axil_rready;
  assign ar_full_next = r_take ? 1'b0 : (ar_full_q | ar_take);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      ar_full_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      ar_full_q <= ar_full_next;
      arready_q <= ~ar_full_next;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ar_take) begin
      ar_word_q <= s_axil_araddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------
  always_comb begin
    read_local = 1'b1;
    read_value = '0;
    case (ar_word_q)
      WORD_CTRL:       read_value = {31'b0, pause_q};
      WORD_STATUS:     read_value = {28'b0, table_busy, status_core_reset, status_empty, status_stopped};
      WORD_BUILD:      read_value = BUILD_VALUE;
      WORD_BEAMSPOT_X: read_value = {{(32 - STATE_W){1'b0}}, beamspot_x_q};
      WORD_BEAMSPOT_Y: read_value = {{(32 - STATE_W){1'b0}}, beamspot_y_q};
      WORD_BL_VAR:     read_value = {{(32 - STATE_W){1'b0}}, bl_var_q};
      WORD_TABLE_ADDR: read_value = {15'b0, table_broadcast_q, {(8 - TILE_W){1'b0}}, table_tile_q,
                                     {(8 - MTAB_AW){1'b0}}, table_entry_q};
      default: begin
        read_local = 1'b0;
        for (int term = 0; term < COV_TERMS; term++) begin
          if (ar_word_q == WORD_INIT_COV + 10'(term)) begin
            read_local = 1'b1;
            read_value = {{(32 - STATE_W){1'b0}}, init_cov_q[term]};
          end
        end
        for (int bin = 0; bin < BINS; bin++) begin
          if (ar_word_q == WORD_BIN_THR + 10'(bin)) begin
            read_local = 1'b1;
            read_value = bin_thr_q[bin];
          end
        end
      end
    endcase
  end

  assign read_table   = (ar_word_q == WORD_TABLE_DATA);
  assign read_counter = (ar_word_q[9:2] == WORD_COUNTER[9:2]);

  // --------------------------------------------------------------------------
  // Read execution and response
  // --------------------------------------------------------------------------
  assign read_exec = ar_full_q & ~read_pending_q & ~rvalid_q;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      read_pending_q <= 1'b0;
      rvalid_q       <= 1'b0;
      rresp_q        <= RESP_OKAY;
      rdata_q        <= '0;
    end else if (read_exec) begin
      if (read_local) begin
        rvalid_q <= 1'b1;
        rresp_q  <= RESP_OKAY;
        rdata_q  <= read_value;
      end else if ((read_table && table_open) || (read_counter && !status_core_reset)) begin
        read_pending_q <= 1'b1;
      end else begin
        rvalid_q <= 1'b1;
        rresp_q  <= RESP_SLVERR;
        rdata_q  <= '0;
      end
    end else if (bridge_done && bridge_read_q) begin
      read_pending_q <= 1'b0;
      rvalid_q       <= 1'b1;
      rresp_q        <= bridge_error ? RESP_SLVERR : RESP_OKAY;
      rdata_q        <= bridge_rdata;
    end else if (r_take) begin
      rvalid_q <= 1'b0;
    end
  end

  // A read that finds no table write waiting goes to the bridge first. A
  // table write executed in the same cycle goes ahead of it.
  always_ff @(posedge ctrl_clk) begin
    if (read_exec) begin
      read_counter_q <= read_counter;
      read_entry_q   <= read_counter ? MTAB_AW'(ar_word_q[1:0]) : table_entry_q;
      read_tile_q    <= table_tile_q;
      read_older_q   <= ~write_pending_q & ~write_to_bridge;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer request
  // --------------------------------------------------------------------------
  // Four-phase handshake: the request is held until the core acknowledges,
  // and a new one starts only after the acknowledge has fallen.
  assign bridge_idle = ~bridge_req_q & ~bridge_ack;
  assign bridge_done = bridge_req_q & bridge_ack;
  assign issue_read  = bridge_idle & read_pending_q & (read_older_q | ~write_pending_q);
  assign issue_write = bridge_idle & write_pending_q & ~issue_read;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      bridge_req_q  <= 1'b0;
      bridge_read_q <= 1'b0;
    end else if (issue_read || issue_write) begin
      bridge_req_q  <= 1'b1;
      bridge_read_q <= issue_read;
    end else if (bridge_done) begin
      bridge_req_q <= 1'b0;
    end
  end

  assign bridge_req       = bridge_req_q;
  assign bridge_read      = bridge_read_q;
  assign bridge_counter   = bridge_read_q & read_counter_q;
  assign bridge_tile      = bridge_read_q ? read_tile_q : write_tile_q;
  assign bridge_broadcast = ~bridge_read_q & write_broadcast_q;
  assign bridge_entry     = bridge_read_q ? read_entry_q : write_entry_q;
  assign bridge_wdata     = w_data_q[MTAB_W-1:0];

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign table_busy = write_pending_q | (read_pending_q & ~read_counter_q);

  assign pause      = pause_q;
  assign beamspot_x = beamspot_x_q;
  assign beamspot_y = beamspot_y_q;
  assign bl_var     = bl_var_q;
  assign init_cov   = init_cov_q;
  assign bin_thr    = bin_thr_q;

  assign s_axil_awready = awready_q & ~axil_force;
  assign s_axil_wready  = wready_q & ~axil_force;
  assign s_axil_bvalid  = bvalid_q & ~axil_force;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_arready = arready_q & ~axil_force;
  assign s_axil_rvalid  = rvalid_q & ~axil_force;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

endmodule
