// ============================================================================
// result_collector.sv : merge of tile results along the spine
// ============================================================================

module result_collector
  import esker_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,

  input  logic [TILES-1:0]             res_valid,
  input  logic [TILES-1:0][RES_W-1:0]  res_data,

  output logic                         result_valid,
  output logic [RES_W-1:0]             result_data
);

  // Tile k sits in spine column k % COLUMNS, the upper row first.
  localparam int COLUMNS = TILES / 2;

  logic [COLUMNS-1:0]              column_valid_q;
  logic [COLUMNS-1:0][RES_W-1:0]   column_data_q;
  logic                            bus_valid_q;
  logic [RES_W-1:0]                bus_data_q;
  logic [RES_W-1:0]                bus_data;

  // --------------------------------------------------------------------------
  // Column merge
  // --------------------------------------------------------------------------
  // A tile's res_data is not defined while its res_valid is low, so every
  // word is masked with its valid before the OR.
  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_data_q[column] <= ({RES_W{res_valid[column]}} & res_data[column])
                             | ({RES_W{res_valid[column + COLUMNS]}} & res_data[column + COLUMNS]);
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (core_reset) begin
        column_valid_q[column] <= 1'b0;
      end else begin
        column_valid_q[column] <= res_valid[column] | res_valid[column + COLUMNS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result bus
  // --------------------------------------------------------------------------
  always_comb begin
    bus_data = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      bus_data = bus_data | column_data_q[column];
    end
  end

  always_ff @(posedge clk) begin
    bus_data_q <= bus_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= |column_valid_q;
    end
  end

  assign result_valid = bus_valid_q;
  assign result_data  = bus_data_q;

endmodule
