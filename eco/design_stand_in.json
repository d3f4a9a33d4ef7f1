{
  "top": "eldfell_ce",
  "files": [
    "build/eco/src/rtl/eldfell_pkg.sv",
    "build/eco/src/rtl/gold_jump_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/pass_through.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/pilot_in.sv",
    "build/eco/src/rtl/pilot_store.sv",
    "build/eco/src/rtl/gold_gen.sv",
    "build/eco/src/rtl/seq_ctrl.sv",
    "build/eco/src/rtl/lane_load_packer.sv",
    "build/eco/src/rtl/lane_estimator.sv",
    "build/eco/src/rtl/lane_smoother.sv",
    "build/eco/src/rtl/lane_canceller.sv",
    "build/eco/src/rtl/lane_power.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/est_out.sv",
    "build/eco/src/rtl/eldfell_ce.sv"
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
    "data": [
      "tests/cases"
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
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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