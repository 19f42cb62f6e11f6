// ============================================================================
// esker_pkg.sv : shared sizes, formats and constant tables
// ============================================================================

package esker_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int COV_TERMS_PER_PASS = 5;
  localparam int COV_TERMS          = 9;
  localparam int PASSES_PER_UPDATE  = (COV_TERMS + COV_TERMS_PER_PASS - 1) / COV_TERMS_PER_PASS;
  localparam int UPDATES            = 7;
  localparam int PASSES_PER_TRACK   = UPDATES * PASSES_PER_UPDATE;
  localparam int LOOP_STAGES        = 14;
  localparam int TILES              = 8;
  localparam int STUBS              = 6;

  // --------------------------------------------------------------------------
  // Fixed latencies in clk cycles
  // --------------------------------------------------------------------------
  // last beat accepted at s_axis in cycle T: beat 1 at the tile port in T + 3
  localparam int LATENCY_TOP_IN   = 3;
  // beat 1 at the tile port in cycle A: res_valid at the tile port in A + TILE_LATENCY
  localparam int TILE_LATENCY     = 4 + LOOP_STAGES * PASSES_PER_TRACK;
  // res_valid at the tile port in cycle X: m_axis_tvalid in X + 4
  localparam int LATENCY_TOP_OUT  = 4;
  localparam int TRACK_LATENCY    = LATENCY_TOP_IN + TILE_LATENCY + LATENCY_TOP_OUT;
  // trk_ready in cycle t promises a slot to a track whose beat 1 is at the tile port in t + TRK_LEAD
  localparam int TRK_LEAD         = 5;
  // tload_valid in cycle t: tload_rdata valid from t + TLOAD_LATENCY
  localparam int TLOAD_LATENCY    = 4;
  // a tile takes at most one track in any DISPATCH_SPACING consecutive cycles
  localparam int DISPATCH_SPACING = 16;

  // --------------------------------------------------------------------------
  // Word formats
  // --------------------------------------------------------------------------
  localparam int STATE_W   = 18;
  localparam int TRACK_W   = 96;
  localparam int STUB_W    = 42;
  localparam int TRK_W     = 180;
  localparam int RES_W     = 138;
  localparam int CHI2_W    = 16;
  localparam int MTAB_W    = 28;
  localparam int MTAB_AW   = 6;
  localparam int BANK_AW   = 8;
  localparam int COEF_W    = 14;
  localparam int COEF_FRAC = 12;

  // --------------------------------------------------------------------------
  // Measurement coefficients by layer, 12 fraction bits
  // --------------------------------------------------------------------------
  // r-phi: d(phi)/d(1/R) and d(phi)/d(d0); r-z: d(z)/d(tan lambda)
  localparam logic signed [COEF_W-1:0] LAYER_HC [8] = '{
    -14'sd368, -14'sd576, -14'sd816, -14'sd1088, -14'sd1408, -14'sd1728, -14'sd2080, -14'sd2400
  };
  localparam logic signed [COEF_W-1:0] LAYER_HD [8] = '{
    -14'sd2849, -14'sd1820, -14'sd1285, -14'sd964, -14'sd745, -14'sd607, -14'sd504, -14'sd437
  };
  localparam logic signed [COEF_W-1:0] LAYER_HT [8] = '{
    14'sd736, 14'sd1152, 14'sd1632, 14'sd2176, 14'sd2816, 14'sd3456, 14'sd4160, 14'sd4800
  };

  // --------------------------------------------------------------------------
  // Sector centre angles, 15 fraction bits
  // --------------------------------------------------------------------------
  localparam logic signed [16:0] SECTOR_COS [8] = '{
    17'sd6393, 17'sd18205, 17'sd27246, 17'sd32138, 17'sd32138, 17'sd27246, 17'sd18205, 17'sd6393
  };
  localparam logic signed [16:0] SECTOR_SIN [8] = '{
    -17'sd32138, -17'sd27246, -17'sd18205, -17'sd6393, 17'sd6393, 17'sd18205, 17'sd27246, 17'sd32138
  };

  // --------------------------------------------------------------------------
  // Reciprocal seed: round(2^24 / (129 + 2 i)), i = 0 .. 63
  // --------------------------------------------------------------------------
  typedef logic [16:0] recip_seed_t [64];

  function automatic recip_seed_t recip_seed_table();
    recip_seed_t table_value;
    for (int i = 0; i < 64; i++) begin
      table_value[i] = 17'(((33554432 / (129 + 2 * i)) + 1) / 2);
    end
    return table_value;
  endfunction

  localparam recip_seed_t RECIP_SEED = recip_seed_table();

endpackage
