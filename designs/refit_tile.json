{
  "top": "refit_tile",
  "files": [
    "rtl/esker_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/layer_coefficients.sv",
    "rtl/round_product.sv",
    "rtl/saturate.sv",
    "rtl/recip_unit.sv",
    "rtl/gain_stage.sv",
    "rtl/cov_lane.sv",
    "rtl/cov_update_engine.sv",
    "rtl/state_pipeline.sv",
    "rtl/chi2_accumulator.sv",
    "rtl/update_sequencer.sv",
    "rtl/refit_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "esker_trf_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/clock_divider.sv",
      "rtl/control_reset.sv",
      "rtl/stub_bank.sv",
      "rtl/material_table.sv",
      "rtl/stream_parser.sv",
      "rtl/track_dispatcher.sv",
      "rtl/spine_feeder.sv",
      "rtl/result_collector.sv",
      "rtl/output_repacker.sv",
      "rtl/track_counters.sv",
      "rtl/core_bridge.sv",
      "rtl/register_block.sv",
      "rtl/esker_trf.sv",
      "tb/esker_trf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=malformed",
      "+test=saturation",
      "+test=config",
      "+test=registers",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=both_resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_transfer",
      "+test=pause_table",
      "+test=dispatch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/esker_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/refit_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
