// ============================================================================
// stub_bank.sv : stub bank macro wrapper
// ============================================================================

module stub_bank
  import esker_pkg::*;
(
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [BANK_AW-1:0]  addr,
  input  logic [STUB_W-1:0]   wdata,
  output logic [STUB_W-1:0]   rdata
);

  localparam int WORD_W = 64;

  // The upper bits of each word are never written or read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({{(WORD_W - STUB_W){1'b0}}, wdata}),
    .rd_out  (read_word)
  );

  assign rdata = read_word[STUB_W-1:0];

endmodule
