// ============================================================================
// core_bridge.sv : core side of control transfers, status, core copy
// ============================================================================

module core_bridge
  import esker_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           ctrl_in_reset,
  input  logic                           ctrl_edge_next,

  input  logic                           pause,
  input  logic                           table_busy,
  input  logic [STATE_W-1:0]             beamspot_x,
  input  logic [STATE_W-1:0]             beamspot_y,
  input  logic [STATE_W-1:0]             bl_var,
  input  logic [COV_TERMS*STATE_W-1:0]   init_cov,
  input  logic [7*32-1:0]                bin_thr,

  input  logic                           bridge_req,
  input  logic                           bridge_read,
  input  logic                           bridge_counter,
  input  logic [$clog2(TILES)-1:0]       bridge_tile,
  input  logic                           bridge_broadcast,
  input  logic [MTAB_AW-1:0]             bridge_entry,
  input  logic [MTAB_W-1:0]              bridge_wdata,
  output logic                           bridge_ack,
  output logic                           bridge_error,
  output logic [31:0]                    bridge_rdata,

  output logic                           status_stopped,
  output logic                           status_empty,
  output logic                           status_core_reset,

  input  logic                           parser_idle,
  input  logic                           first_open,
  input  logic                           dispatch,
  input  logic                           output_valid,
  input  logic [3:0][31:0]               counts,
  output logic                           accept_enable,

  output logic [STATE_W-1:0]             cfg_bs_x,
  output logic [STATE_W-1:0]             cfg_bs_y,
  output logic [STATE_W-1:0]             cfg_bl_var,
  output logic [COV_TERMS*STATE_W-1:0]   cfg_init_cov,
  output logic [7*32-1:0]                cfg_bin_thr,

  output logic [TILES-1:0]               tload_valid,
  output logic                           tload_write,
  output logic [MTAB_AW-1:0]             tload_addr,
  output logic [MTAB_W-1:0]              tload_wdata,
  input  logic [TILES-1:0][MTAB_W-1:0]   tload_rdata
);

  localparam int TILE_W     = $clog2(TILES);
  localparam int WAIT_W     = $clog2(TLOAD_LATENCY + 1);
  localparam int INFLIGHT_W = $clog2(TRACK_LATENCY / 2 + 2);

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_WAIT,
    TRANSFER_DONE,
    TRANSFER_ACKED
  } transfer_state_t;

  transfer_state_t          state_q;
  logic                     request_live;
  logic                     mirror_enable;
  logic                     start;
  logic                     issue;
  logic [WAIT_W-1:0]        wait_q;
  logic                     failed_q;
  logic                     failed;
  logic [31:0]              result_q;

  logic                     ack_q;
  logic                     error_q;
  logic [31:0]              rdata_q;

  logic [TILES-1:0]         tload_valid_q;
  logic                     tload_write_q;
  logic [MTAB_AW-1:0]       tload_addr_q;
  logic [MTAB_W-1:0]        tload_wdata_q;

  logic [INFLIGHT_W-1:0]    inflight_q;
  logic                     core_empty;
  logic                     core_stopped;
  logic                     copy_load;
  logic                     stopped_q;
  logic                     empty_q;
  logic                     core_reset_q;

  // Registers read by the control domain load only on clk edges without a
  // ctrl_clk rising edge. A zero-delay simulation clocks the control registers
  // a delta after clk, and would otherwise take the new value where the
  // hardware takes the old one.
  assign mirror_enable = ~ctrl_edge_next;

  // A request level left by a control domain in reset is ignored.
  assign request_live = bridge_req & ~ctrl_in_reset;

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------
  assign start = (state_q == TRANSFER_IDLE) & request_live & ~ack_q;
  assign issue = start & ~core_reset & ~bridge_counter;

  always_ff @(posedge clk) begin
    if (ctrl_in_reset) begin
      state_q <= TRANSFER_IDLE;
    end else begin
      case (state_q)
        TRANSFER_IDLE: begin
          if (issue && bridge_read) begin
            state_q <= TRANSFER_WAIT;
          end else if (start) begin
            state_q <= TRANSFER_DONE;
          end
        end
        TRANSFER_WAIT: begin
          if (core_reset || wait_q == '0) begin
            state_q <= TRANSFER_DONE;
          end
        end
        TRANSFER_DONE: begin
          if (mirror_enable) begin
            state_q <= TRANSFER_ACKED;
          end
        end
        default: begin
          if (mirror_enable && !request_live) begin
            state_q <= TRANSFER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wait_q <= WAIT_W'(TLOAD_LATENCY);
    end else if (state_q == TRANSFER_WAIT) begin
      wait_q <= wait_q - 1'b1;
    end
  end

  // Any core reset between the start and the response fails the transfer.
  always_ff @(posedge clk) begin
    if (start) begin
      failed_q <= core_reset;
    end else if (core_reset) begin
      failed_q <= 1'b1;
    end
  end

  assign failed = failed_q | core_reset;

  always_ff @(posedge clk) begin
    if (start && bridge_counter) begin
      result_q <= counts[bridge_entry[1:0]];
    end else if (state_q == TRANSFER_WAIT && wait_q == '0) begin
      result_q <= {{(32 - MTAB_W){1'b0}}, tload_rdata[bridge_tile]};
    end
  end

  // --------------------------------------------------------------------------
  // Response to the control domain
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (mirror_enable) begin
      if (ctrl_in_reset) begin
        ack_q <= 1'b0;
      end else if (state_q == TRANSFER_DONE) begin
        ack_q <= 1'b1;
      end else if (state_q == TRANSFER_ACKED && !request_live) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_enable && state_q == TRANSFER_DONE) begin
      error_q <= failed;
      rdata_q <= failed ? '0 : result_q;
    end
  end

  assign bridge_ack   = ack_q;
  assign bridge_error = error_q;
  assign bridge_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (core_reset || !issue) begin
        tload_valid_q[tile] <= 1'b0;
      end else begin
        tload_valid_q[tile] <= (bridge_broadcast & ~bridge_read) | (bridge_tile == TILE_W'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tload_write_q <= ~bridge_read;
      tload_addr_q  <= bridge_entry;
      tload_wdata_q <= bridge_wdata;
    end
  end

  assign tload_valid = tload_valid_q;
  assign tload_write = tload_write_q;
  assign tload_addr  = tload_addr_q;
  assign tload_wdata = tload_wdata_q;

  // --------------------------------------------------------------------------
  // Tracks in flight
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_reset) begin
      inflight_q <= '0;
    end else if (dispatch && !output_valid) begin
      inflight_q <= inflight_q + 1'b1;
    end else if (output_valid && !dispatch) begin
      inflight_q <= inflight_q - 1'b1;
    end
  end

  assign core_empty = parser_idle & (inflight_q == '0);

  // --------------------------------------------------------------------------
  // Acceptance and status
  // --------------------------------------------------------------------------
  assign accept_enable = ~pause & ~table_busy & ~ctrl_in_reset & ~core_reset;

  // Stopped also waits for the ready already registered for a first beat, so
  // stopped and empty together mean that no track can enter before PAUSE is
  // cleared.
  assign core_stopped = ~accept_enable & ~first_open;

  always_ff @(posedge clk) begin
    if (mirror_enable) begin
      stopped_q    <= core_stopped;
      empty_q      <= core_empty;
      core_reset_q <= core_reset;
    end
  end

  assign status_stopped    = stopped_q;
  assign status_empty      = empty_q;
  assign status_core_reset = core_reset_q;

  // --------------------------------------------------------------------------
  // Core copy of the configuration
  // --------------------------------------------------------------------------
  assign copy_load = core_empty & core_stopped & (pause | core_reset) & ~ctrl_in_reset;

  always_ff @(posedge clk) begin
    if (copy_load) begin
      cfg_bs_x     <= beamspot_x;
      cfg_bs_y     <= beamspot_y;
      cfg_bl_var   <= bl_var;
      cfg_init_cov <= init_cov;
      cfg_bin_thr  <= bin_thr;
    end
  end

endmodule
