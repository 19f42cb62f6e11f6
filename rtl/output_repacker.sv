// ============================================================================
// output_repacker.sv : chi-square bins, total and output register
// ============================================================================

module output_repacker
  import esker_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic                   result_valid,
  input  logic [RES_W-1:0]       result_data,
  input  logic [7*32-1:0]        bin_thr,

  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast
);

  localparam int BINS = 7;

  logic [CHI2_W-1:0]   chi2_rphi;
  logic [CHI2_W-1:0]   chi2_rz;
  logic [BINS-1:0]     above_rphi;
  logic [BINS-1:0]     above_rz;

  logic                valid_q;
  logic [TRACK_W-1:0]  track_q;
  logic [7:0]          hits_q;
  logic                recip_q;
  logic                sat_q;
  logic [BINS-1:0]     above_rphi_q;
  logic [BINS-1:0]     above_rz_q;
  logic [CHI2_W:0]     total_q;

  logic [2:0]          bin_rphi;
  logic [2:0]          bin_rz;
  logic [CHI2_W-1:0]   total;
  logic [127:0]        out_data_q;
  logic                out_valid_q;

  function automatic logic [2:0] count_ones(input logic [BINS-1:0] bits);
    logic [2:0] count;
    count = '0;
    for (int bit_index = 0; bit_index < BINS; bit_index++) begin
      count = count + 3'(bits[bit_index]);
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Threshold compare and sum
  // --------------------------------------------------------------------------
  assign chi2_rphi = result_data[TRACK_W+:CHI2_W];
  assign chi2_rz   = result_data[TRACK_W+CHI2_W+:CHI2_W];

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      above_rphi[bin] = chi2_rphi > bin_thr[bin*32+:CHI2_W];
      above_rz[bin]   = chi2_rz > bin_thr[bin*32+16+:CHI2_W];
    end
  end

  always_ff @(posedge clk) begin
    track_q      <= result_data[TRACK_W-1:0];
    hits_q       <= result_data[TRACK_W+2*CHI2_W+:8];
    recip_q      <= result_data[RES_W-2];
    sat_q        <= result_data[RES_W-1];
    above_rphi_q <= above_rphi;
    above_rz_q   <= above_rz;
    total_q      <= {1'b0, chi2_rphi} + {1'b0, chi2_rz};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= result_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  assign bin_rphi = count_ones(above_rphi_q);
  assign bin_rz   = count_ones(above_rz_q);
  assign total    = total_q[CHI2_W] ? {CHI2_W{1'b1}} : total_q[CHI2_W-1:0];

  always_ff @(posedge clk) begin
    out_data_q <= {total, sat_q, recip_q, hits_q, bin_rz, bin_rphi, track_q};
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= valid_q;
    end
  end

  assign m_axis_tdata  = out_data_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast  = out_valid_q;

endmodule
