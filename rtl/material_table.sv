// ============================================================================
// material_table.sv : material table macro wrapper
// ============================================================================

module material_table
  import esker_pkg::*;
(
  input  logic                clk,
  input  logic                ce,
  input  logic                we,
  input  logic [MTAB_AW-1:0]  addr,
  input  logic [MTAB_W-1:0]   wdata,
  output logic [MTAB_W-1:0]   rdata
);

  fakeram7_64x28 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
