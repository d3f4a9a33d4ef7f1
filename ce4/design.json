{
  "top": "eldfell_ce4",
  "files": [
    "build/ce4/src/rtl/eldfell_pkg.sv",
    "build/ce4/src/rtl/gold_jump_pkg.sv",
    "build/ce4/src/rtl/sync_2ff.sv",
    "build/ce4/src/rtl/reset_sync.sv",
    "build/ce4/src/rtl/clock_gate.sv",
    "build/ce4/src/rtl/sram_256x128.sv",
    "build/ce4/src/rtl/pass_through.sv",
    "build/ce4/src/rtl/apb_regs.sv",
    "build/ce4/src/rtl/pilot_in.sv",
    "build/ce4/src/rtl/pilot_store.sv",
    "build/ce4/src/rtl/gold_gen.sv",
    "build/ce4/src/rtl/seq_ctrl.sv",
    "build/ce4/src/rtl/lane_load_packer.sv",
    "build/ce4/src/rtl/lane_estimator.sv",
    "build/ce4/src/rtl/lane_smoother.sv",
    "build/ce4/src/rtl/lane_canceller.sv",
    "build/ce4/src/rtl/lane_power.sv",
    "build/ce4/src/rtl/lane.sv",
    "build/ce4/src/rtl/est_out.sv",
    "build/ce4/src/rtl/eldfell_ce.sv",
    "build/ce4/src/rtl/eldfell_ce4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eldfell_ce_tb",
    "files": [
      "tb/eldfell_ce_tb.sv"
    ],
    "inc": [],
    "defines": [
      "ELDFELL_LANES=4",
      "ELDFELL_TOP=eldfell_ce4"
    ],
    "data": [
      "tests/cases/lanes4"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=banks",
      "+test=length",
      "+test=short_chunk",
      "+test=ranking",
      "+test=low_papr",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eldfell_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "ce4/settings.tcl",
    "sdc": [
      "build/ce4/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
