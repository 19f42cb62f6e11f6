// ============================================================================
// update_sequencer.sv : slot allocation, memory schedule and result emission
// ============================================================================

module update_sequencer
  import esker_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Track input and result
  input  logic                      trk_valid,
  input  logic                      trk_last,
  input  logic [TRK_W-1:0]          trk_data,
  output logic                      trk_ready,
  output logic                      res_valid,
  output logic [RES_W-1:0]          res_data,

  // Stub bank
  output logic                      bank_ce,
  output logic                      bank_we,
  output logic [BANK_AW-1:0]        bank_addr,
  output logic [STUB_W-1:0]         bank_wdata,

  // Material table
  output logic                      mtab_ce,
  output logic                      mtab_we,
  output logic [MTAB_AW-1:0]        mtab_addr,
  output logic [MTAB_W-1:0]         mtab_wdata,
  input  logic [MTAB_W-1:0]         mtab_rdata,
  input  logic                      mtab_read,
  input  logic [MTAB_AW-1:0]        mtab_read_addr,

  // Table load and read-back
  input  logic                      tload_valid,
  input  logic                      tload_write,
  input  logic [MTAB_AW-1:0]        tload_addr,
  input  logic [MTAB_W-1:0]         tload_wdata,
  output logic [MTAB_W-1:0]         tload_rdata,

  // Configuration
  input  logic signed [STATE_W-1:0] cfg_bs_x,
  input  logic signed [STATE_W-1:0] cfg_bs_y,
  input  logic [STATE_W-1:0]        cfg_bl_var,
  input  logic [STATE_W*COV_TERMS-1:0] cfg_init_cov,
  output logic signed [STATE_W-1:0] bs_x,
  output logic signed [STATE_W-1:0] bs_y,
  output logic [STATE_W-1:0]        bl_var,
  output logic signed [STATE_W-1:0] init_cov [COV_TERMS],

  // Ring
  output logic [LOOP_STAGES-1:0]    phase,
  input  logic [LOOP_STAGES-1:0]    slot_valid,
  input  logic [LOOP_STAGES-1:0]    slot_final,
  input  logic [LOOP_STAGES-1:0]    slot_next_fetch,
  input  logic [2:0]                slot_update [LOOP_STAGES],

  // Track entry
  output logic                      entry,
  output logic [TRACK_W-1:0]        entry_track,
  output logic [STUB_W-1:0]         entry_stub,
  output logic [7:0]                entry_hits,
  output logic                      entry_pad,
  output logic signed [COEF_W-1:0]  entry_coef_c,
  output logic signed [COEF_W-1:0]  entry_coef_d,
  output logic signed [COEF_W-1:0]  entry_coef_t,

  // Finished track
  input  logic                      done,
  input  logic signed [STATE_W-1:0] done_seed [5],
  input  logic [2:0]                done_sector,
  input  logic [2:0]                done_stub_count,
  input  logic signed [STATE_W-1:0] done_dx [5],
  input  logic [CHI2_W-1:0]         done_chi2 [2],
  input  logic [7:0]                done_hits,
  input  logic                      done_flag_recip,
  input  logic                      done_flag_sat,
  input  logic                      done_pad
);

  // The slot at stage 9 has its next stub read issued here, so that the read
  // data reaches the stage 12 capture register.
  localparam int FETCH_STAGE = 9;

  // trk_ready looks at the two slots that reach stage 12 in the cycle after
  // a promised track's beat 1, TRK_LEAD + 2 cycles after the ready register
  // is loaded.
  localparam int READY_STAGE = LOOP_STAGES - 2 - (TRK_LEAD + 2);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic signed [STATE_W-1:0]    bs_x_q;
  logic signed [STATE_W-1:0]    bs_y_q;
  logic [STATE_W-1:0]           bl_var_q;
  logic [STATE_W*COV_TERMS-1:0] init_cov_q;

  always_ff @(posedge clk) begin
    bs_x_q     <= cfg_bs_x;
    bs_y_q     <= cfg_bs_y;
    bl_var_q   <= cfg_bl_var;
    init_cov_q <= cfg_init_cov;
  end

  assign bs_x   = bs_x_q;
  assign bs_y   = bs_y_q;
  assign bl_var = bl_var_q;

  for (genvar t = 0; t < COV_TERMS; t++) begin : init_terms
    assign init_cov[t] = init_cov_q[STATE_W*t +: STATE_W];
  end

  // --------------------------------------------------------------------------
  // Loop phase
  // --------------------------------------------------------------------------
  logic [LOOP_STAGES-1:0] phase_q;
  logic [3:0]             phase_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q    <= LOOP_STAGES'(1);
      phase_id_q <= '0;
    end else begin
      phase_q    <= {phase_q[LOOP_STAGES-2:0], phase_q[LOOP_STAGES-1]};
      phase_id_q <= (phase_id_q == 4'(LOOP_STAGES - 1)) ? 4'd0 : phase_id_q + 4'd1;
    end
  end

  assign phase = phase_q;

  function automatic logic [3:0] slot_at(input logic [3:0] phase_id, input int stage);
    logic [4:0] wrapped;
    wrapped = {1'b0, phase_id} + 5'(LOOP_STAGES - stage);
    return (wrapped >= 5'(LOOP_STAGES)) ? 4'(wrapped - 5'(LOOP_STAGES)) : wrapped[3:0];
  endfunction

  // --------------------------------------------------------------------------
  // Input beats
  // --------------------------------------------------------------------------
  logic [TRK_W-1:0]    beat0_q;
  logic [4*STUB_W-1:0] beat1_q;

  always_ff @(posedge clk) begin
    if (trk_valid && !trk_last) begin
      beat0_q <= trk_data;
    end
    if (trk_valid && trk_last) begin
      beat1_q <= trk_data[4*STUB_W-1:0];
    end
  end

  logic [STUB_W-1:0] stub [STUBS];
  logic [2:0]        stub_count;

  assign stub[0]    = beat0_q[TRACK_W +: STUB_W];
  assign stub[1]    = beat0_q[TRACK_W+STUB_W +: STUB_W];
  assign stub[2]    = beat1_q[0 +: STUB_W];
  assign stub[3]    = beat1_q[STUB_W +: STUB_W];
  assign stub[4]    = beat1_q[2*STUB_W +: STUB_W];
  assign stub[5]    = beat1_q[3*STUB_W +: STUB_W];
  assign stub_count = beat0_q[95:93];

  // --------------------------------------------------------------------------
  // Slot choice and entry
  // --------------------------------------------------------------------------
  // Beat 1 is at the port in cycle A. In A+1 the slot that reaches stage 0
  // in A+2 is checked; if it is taken the track enters one cycle later in
  // the next slot, which trk_ready guaranteed free. A track that enters in
  // A+2 carries the pad bit and leaves one cycle later at the result port,
  // so that every result is due at A + TILE_LATENCY.
  logic arrived_q;
  logic entry_due_q;
  logic entry_late_q;
  logic slot_free;

  assign slot_free = !slot_valid[LOOP_STAGES-2] || slot_final[LOOP_STAGES-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q    <= 1'b0;
      entry_due_q  <= 1'b0;
      entry_late_q <= 1'b0;
    end else begin
      arrived_q    <= trk_valid && trk_last;
      entry_due_q  <= arrived_q ? slot_free : entry_late_q;
      entry_late_q <= arrived_q && !slot_free;
    end
  end

  logic signed [COEF_W-1:0] stub0_coef_c;
  logic signed [COEF_W-1:0] stub0_coef_d;
  logic signed [COEF_W-1:0] stub0_coef_t;

  layer_coefficients u_stub0_coef (
    .layer  (stub[0][38:36]),
    .coef_c (stub0_coef_c),
    .coef_d (stub0_coef_d),
    .coef_t (stub0_coef_t)
  );

  logic [7:0] hits;

  always_comb begin
    hits = '0;
    for (int u = 0; u < STUBS; u++) begin
      if (3'(u) < stub_count) begin
        hits[stub[u][38:36]] = 1'b1;
      end
    end
  end

  logic [3:0]               entry_slot_q;
  logic                     entry_pad_q;
  logic [7:0]               entry_hits_q;
  logic signed [COEF_W-1:0] entry_coef_c_q;
  logic signed [COEF_W-1:0] entry_coef_d_q;
  logic signed [COEF_W-1:0] entry_coef_t_q;

  always_ff @(posedge clk) begin
    if (arrived_q) begin
      entry_slot_q   <= slot_free ? slot_at(phase_id_q, LOOP_STAGES - 1) : slot_at(phase_id_q, LOOP_STAGES - 2);
      entry_pad_q    <= slot_free;
      entry_hits_q   <= hits;
      entry_coef_c_q <= stub0_coef_c;
      entry_coef_d_q <= stub0_coef_d;
      entry_coef_t_q <= stub0_coef_t;
    end
  end

  assign entry        = entry_due_q;
  assign entry_track  = beat0_q[TRACK_W-1:0];
  assign entry_stub   = stub[0];
  assign entry_hits   = entry_hits_q;
  assign entry_pad    = entry_pad_q;
  assign entry_coef_c = entry_coef_c_q;
  assign entry_coef_d = entry_coef_d_q;
  assign entry_coef_t = entry_coef_t_q;

  // --------------------------------------------------------------------------
  // Look-ahead ready
  // --------------------------------------------------------------------------
  logic trk_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_ready_q <= 1'b0;
    end else begin
      trk_ready_q <= !slot_valid[READY_STAGE] || slot_final[READY_STAGE] || !slot_valid[READY_STAGE-1] || slot_final[READY_STAGE-1];
    end
  end

  assign trk_ready = trk_ready_q;

  // --------------------------------------------------------------------------
  // Stub bank: loop reads first, stub writes in the free cycles
  // --------------------------------------------------------------------------
  logic [STUBS-1:1] write_pending_q;
  logic             read_request;
  logic [3:0]       read_slot;
  logic [2:0]       read_index;
  logic             write_request;
  logic [2:0]       write_index;

  assign read_request  = slot_next_fetch[FETCH_STAGE];
  assign read_slot     = slot_at(phase_id_q, FETCH_STAGE + 1);
  assign read_index    = slot_update[FETCH_STAGE] + 3'd1;
  assign write_request = (|write_pending_q) && !read_request;

  always_comb begin
    write_index = 3'd1;
    for (int i = STUBS - 1; i >= 1; i--) begin
      if (write_pending_q[i]) begin
        write_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= '0;
    end else if (arrived_q) begin
      for (int i = 1; i < STUBS; i++) begin
        write_pending_q[i] <= 3'(i) < stub_count;
      end
    end else if (write_request) begin
      write_pending_q[write_index] <= 1'b0;
    end
  end

  logic                bank_ce_q;
  logic                bank_we_q;
  logic [BANK_AW-1:0]  bank_addr_q;
  logic [STUB_W-1:0]   bank_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q <= 1'b0;
      bank_we_q <= 1'b0;
    end else begin
      bank_ce_q <= read_request || write_request;
      bank_we_q <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      bank_addr_q <= {1'b0, read_slot, read_index};
    end else if (write_request) begin
      bank_addr_q  <= {1'b0, entry_slot_q, write_index};
      bank_wdata_q <= stub[write_index];
    end
  end

  assign bank_ce    = bank_ce_q;
  assign bank_we    = bank_we_q;
  assign bank_addr  = bank_addr_q;
  assign bank_wdata = bank_wdata_q;

  // --------------------------------------------------------------------------
  // Material table: loop reads, or table accesses while the block is empty
  // --------------------------------------------------------------------------
  logic               mtab_ce_q;
  logic               mtab_we_q;
  logic [MTAB_AW-1:0] mtab_addr_q;
  logic [MTAB_W-1:0]  mtab_wdata_q;
  logic [1:0]         tload_read_q;
  logic [MTAB_W-1:0]  tload_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mtab_ce_q    <= 1'b0;
      mtab_we_q    <= 1'b0;
      tload_read_q <= '0;
    end else begin
      mtab_ce_q    <= tload_valid || mtab_read;
      mtab_we_q    <= tload_valid && tload_write;
      tload_read_q <= {tload_read_q[0], tload_valid && !tload_write};
    end
  end

  always_ff @(posedge clk) begin
    if (tload_valid) begin
      mtab_addr_q  <= tload_addr;
      mtab_wdata_q <= tload_wdata;
    end else if (mtab_read) begin
      mtab_addr_q <= mtab_read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (tload_read_q[1]) begin
      tload_rdata_q <= mtab_rdata;
    end
  end

  assign mtab_ce     = mtab_ce_q;
  assign mtab_we     = mtab_we_q;
  assign mtab_addr   = mtab_addr_q;
  assign mtab_wdata  = mtab_wdata_q;
  assign tload_rdata = tload_rdata_q;

  // --------------------------------------------------------------------------
  // Result format and emission
  // --------------------------------------------------------------------------
  logic signed [STATE_W:0]   param_sum [5];
  logic signed [STATE_W-1:0] param [5];
  logic [4:0]                param_clamp;
  logic [RES_W-1:0]          result;

  for (genvar i = 0; i < 5; i++) begin : params
    assign param_sum[i] = (STATE_W + 1)'(done_seed[i]) + (STATE_W + 1)'(done_dx[i]);

    saturate #(.IN_WIDTH(STATE_W + 1), .OUT_WIDTH(STATE_W)) u_sat (
      .value   (param_sum[i]),
      .result  (param[i]),
      .clamped (param_clamp[i])
    );
  end

  assign result = {
    done_flag_sat || (|param_clamp),
    done_flag_recip,
    done_hits,
    done_chi2[1],
    done_chi2[0],
    done_stub_count,
    done_sector,
    param[4],
    param[3],
    param[2],
    param[1],
    param[0]
  };

  logic             pad_valid_q;
  logic [RES_W-1:0] pad_data_q;
  logic             res_valid_q;
  logic [RES_W-1:0] res_data_q;
  logic             emit_now;

  assign emit_now = done && !done_pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_valid_q <= 1'b0;
      res_valid_q <= 1'b0;
    end else begin
      pad_valid_q <= done && done_pad;
      res_valid_q <= emit_now || pad_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (done && done_pad) begin
      pad_data_q <= result;
    end
    if (pad_valid_q) begin
      res_data_q <= pad_data_q;
    end else if (emit_now) begin
      res_data_q <= result;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data  = res_data_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The synchronized reset is itself unknown for its first two cycles, so the
  // checks stay off until it has been seen low at least once.
  bit assertions_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end
  end

  // Beat 1 always follows beat 0 in the next cycle.
  a_beat_order : assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    trk_valid && trk_last |-> $past(trk_valid && !trk_last))
    else $error("beat 1 without beat 0 in the cycle before");

  // A new track finds no earlier track still waiting or writing stubs.
  a_track_spacing : assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    trk_valid && !trk_last |-> !arrived_q && !entry_due_q && !entry_late_q && (write_pending_q == '0))
    else $error("track arrived while the previous one still enters or writes stubs");

  // The slot taken at entry is empty and is the one chosen in A+1.
  a_entry_slot : assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    entry |-> !slot_valid[LOOP_STAGES-1] && (phase_id_q == entry_slot_q))
    else $error("track entry into a busy or unexpected slot");

  // A loop read never finds its stub still waiting to be written.
  a_stub_written : assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    read_request |-> !(write_pending_q[read_index] && (entry_slot_q == read_slot)))
    else $error("stub read before its write");

  // Table accesses arrive only while the tile holds no track.
  a_tload_empty : assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    tload_valid |-> (slot_valid == '0) && !arrived_q && !entry_due_q && !entry_late_q && !mtab_read)
    else $error("table access while the tile holds a track");

  // Padded and unpadded results never meet at the output register.
  a_result_order : assert property (@(posedge clk) disable iff (!rst_n || !assertions_armed)
    !(emit_now && pad_valid_q))
    else $error("two results due in one cycle");

endmodule
