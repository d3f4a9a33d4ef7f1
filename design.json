{
  "top": "eldfell_ce",
  "files": [
    "rtl/eldfell_pkg.sv",
    "rtl/gold_jump_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/pass_through.sv",
    "rtl/apb_regs.sv",
    "rtl/pilot_in.sv",
    "rtl/pilot_store.sv",
    "rtl/gold_gen.sv",
    "rtl/seq_ctrl.sv",
    "rtl/lane_load_packer.sv",
    "rtl/lane_estimator.sv",
    "rtl/lane_smoother.sv",
    "rtl/lane_canceller.sv",
    "rtl/lane_power.sv",
    "rtl/lane.sv",
    "rtl/est_out.sv",
    "rtl/eldfell_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eldfell_ce_tb",
    "files": ["tb/eldfell_ce_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_chunk_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
