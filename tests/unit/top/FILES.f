rtl/eldfell_pkg.sv
rtl/gold_jump_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
sim/models/ICGx1_ASAP7_75t_R.v
sim/models/fakeram_256x128.v
rtl/sram_256x128.sv
rtl/pass_through.sv
rtl/apb_regs.sv
rtl/pilot_in.sv
rtl/pilot_store.sv
rtl/gold_gen.sv
rtl/seq_ctrl.sv
rtl/lane_load_packer.sv
rtl/lane_estimator.sv
rtl/lane_smoother.sv
rtl/lane_canceller.sv
rtl/lane_power.sv
rtl/lane.sv
rtl/est_out.sv
rtl/eldfell_ce.sv
tests/unit/top/top_smoke_tb.sv
