{
  "top": "lstm_engine",
  "files": [
    "build/eco/rtl/lstm_pkg.sv",
    "build/eco/rtl/lstm_act_pkg.sv",
    "build/eco/rtl/lstm_act_unit.sv",
    "build/eco/rtl/lstm_bank_feeder.sv",
    "build/eco/rtl/lstm_cell_array.sv",
    "build/eco/rtl/lstm_cell_pipe.sv",
    "build/eco/rtl/lstm_clock_gate.sv",
    "build/eco/rtl/lstm_embed_input.sv",
    "build/eco/rtl/lstm_embed_ring.sv",
    "build/eco/rtl/lstm_engine.sv",
    "build/eco/rtl/lstm_lane.sv",
    "build/eco/rtl/lstm_lane_array.sv",
    "build/eco/rtl/lstm_operand_feeder.sv",
    "build/eco/rtl/lstm_output_reader.sv",
    "build/eco/rtl/lstm_reset_pipe.sv",
    "build/eco/rtl/lstm_round_shift.sv",
    "build/eco/rtl/lstm_saturate.sv",
    "build/eco/rtl/lstm_select_register.sv",
    "build/eco/rtl/lstm_sequencer.sv",
    "build/eco/rtl/lstm_sram_bank.sv",
    "build/eco/rtl/lstm_sram_wbuf.sv",
    "build/eco/rtl/lstm_tile.sv",
    "build/eco/rtl/lstm_tile_control.sv",
    "build/eco/rtl/lstm_tile_input.sv",
    "build/eco/rtl/lstm_weight_feeder.sv"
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
      "build/eco/tb/lstm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tests/cases",
      "+test=partial +cases=build/eco/tests/cases",
      "+test=idle +cases=build/eco/tests/cases",
      "+test=h256 +cases=build/eco/tests/cases",
      "+test=odd +cases=build/eco/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/tests/cases",
      "+test=stalls +seed=2 +cases=build/eco/tests/cases",
      "+test=backpressure +cases=build/eco/tests/cases",
      "+test=config +cases=build/eco/tests/cases",
      "+test=tlast +cases=build/eco/tests/cases",
      "+test=reset +seed=1 +cases=build/eco/tests/cases",
      "+test=reset +seed=2 +cases=build/eco/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/model/lstm_model.py",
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
