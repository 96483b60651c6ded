{
  "top": "lstm_engine",
  "files": [
    "rtl/lstm_pkg.sv",
    "rtl/lstm_act_pkg.sv",
    "rtl/lstm_act_unit.sv",
    "rtl/lstm_bank_feeder.sv",
    "rtl/lstm_cell_array.sv",
    "rtl/lstm_cell_pipe.sv",
    "rtl/lstm_clock_gate.sv",
    "rtl/lstm_embed_input.sv",
    "rtl/lstm_embed_ring.sv",
    "rtl/lstm_engine.sv",
    "rtl/lstm_lane.sv",
    "rtl/lstm_lane_array.sv",
    "rtl/lstm_operand_feeder.sv",
    "rtl/lstm_output_reader.sv",
    "rtl/lstm_reset_pipe.sv",
    "rtl/lstm_round_shift.sv",
    "rtl/lstm_saturate.sv",
    "rtl/lstm_select_register.sv",
    "rtl/lstm_sequencer.sv",
    "rtl/lstm_sram_bank.sv",
    "rtl/lstm_sram_wbuf.sv",
    "rtl/lstm_tile.sv",
    "rtl/lstm_tile_control.sv",
    "rtl/lstm_tile_input.sv",
    "rtl/lstm_weight_feeder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lstm_engine_tb",
    "files": [
      "tb/lstm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=h256",
      "+test=odd",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure",
      "+test=config",
      "+test=tlast",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lstm_model.py",
  "macros": [
    "lstm_tile",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lstm_engine/config.mk",
    "sdc": [
      "flow/constraints/lstm_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
