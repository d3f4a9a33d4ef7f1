// Eldfell-CE top

module eldfell_ce #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,

  // pilot stream
  input  logic                  pilot_valid,
  output logic                  pilot_ready,
  input  logic [32*LANES-1:0]   pilot_data,
  input  logic                  pilot_last,
  input  logic [4:0]            pilot_chunk,
  input  logic                  pilot_bank,
  input  logic [3:0]            pilot_tag,

  // estimate stream
  output logic                  est_valid,
  input  logic                  est_ready,
  output logic [127:0]          est_data,
  output logic                  est_last,
  output logic                  est_error,
  output logic [4:0]            est_chunk,
  output logic [3:0]            est_tag,
  output logic [2:0]            est_lane,
  output logic [5:0]            est_n,
  output logic                  est_identity,
  output logic                  est_comb,

  // pass-through
  input  logic                  pt_in_valid,
  input  logic [511:0]          pt_in_data,
  output logic                  pt_out_valid,
  output logic [511:0]          pt_out_data,

  // APB
  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [11:0]           apb_addr,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr,

  // scan, stitched after synthesis
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out
);

  import eldfell_pkg::*;

  assign scan_out = '0;

  // Reset synchronizers, each reset into its own domain and the other
  logic core_reset_q;
  logic apb_reset_q;
  logic core_reset_in_apb_q;
  logic apb_reset_in_core_q;
  logic rst;
  logic apb_rst;
  logic core_in_reset;
  logic apb_in_reset;

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_q)
  );

  sync_2ff u_apb_reset_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_reset_q)
  );

  sync_2ff u_core_reset_to_apb (
    .clk (apb_clk),
    .d   (rst_n),
    .q   (core_reset_in_apb_q)
  );

  // The core's view of the APB reset asserts at the pin, so that the core
  // sees it even when the APB reset begins and ends with the core clock
  // stopped.
  reset_sync u_apb_reset_to_core (
    .clk   (clk),
    .rst_n (apb_rst_n),
    .q     (apb_reset_in_core_q)
  );

  assign rst           = ~core_reset_q;
  assign apb_rst       = ~apb_reset_q;
  assign core_in_reset = ~core_reset_in_apb_q;
  assign apb_in_reset  = ~apb_reset_in_core_q;

  // APB registers
  bank_cfg_t [1:0] bank_cfg;
  logic [1:0]      bank_commit;
  logic            status_toggle;
  logic [3:0]      status_held;
  logic            status_echo;
  logic            status_taken;
  logic            status_refresh;

  apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .core_in_reset (core_in_reset),
    .scan_en       (scan_en),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .bank_cfg      (bank_cfg),
    .bank_commit   (bank_commit),
    .status_toggle  (status_toggle),
    .status_held    (status_held),
    .status_echo    (status_echo),
    .status_taken   (status_taken),
    .status_refresh (status_refresh)
  );

  // Pass-through
  pass_through u_pass_through (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // Sequencer, which also reads the job fields that no other unit takes
  /* verilator lint_off UNUSEDSIGNAL */
  bank_cfg_t                    job_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]                   job_chunk;
  logic [3:0]                   job_tag;
  logic [5:0]                   job_nest;
  logic [LANES-1:0]             job_lanes;
  logic                         job_error;
  logic                         job_start;
  logic                         job_accept;
  logic                         seq_idle;
  logic                         accept_allowed;
  logic                         job_empty;
  logic [7:0]                   job_k_last;
  logic                         load_done;
  logic                         length_error;
  logic                         gen_start;
  logic                         gen_done;
  logic                         store_rotate;
  logic                         store_read;
  logic                         store_symbol;
  logic                         shared_gate_en;
  logic                         gen_gate_en;
  logic                         out_gate_en;
  logic [LANES-1:0]             lane_gate_en;
  logic                         load_gate_en;
  logic                         est_gate_en;
  logic                         canc_gate_en;
  logic                         drain_gate_en;
  logic                         pass_start;
  logic                         pass_cancel;
  logic                         pass_identity;
  logic                         pass_from_residual;
  logic                         pass_accumulate;
  logic [7:0]                   pass_include;
  logic                         res_rd;
  logic                         res_sym;
  logic [5:0]                   res_n;
  logic [7:0]                   res_pilot;
  logic [LANES-1:0]             pass_done;
  logic [LANES-1:0][15:0][22:0] lane_pow;
  logic                         drain_start;
  logic                         drain_finished;
  logic [LANES-1:0]             drain_rd;
  logic [7:0]                   drain_addr;
  logic [LANES-1:0][127:0]      drain_data;

  seq_ctrl #(
    .LANES (LANES)
  ) u_seq_ctrl (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .apb_in_reset       (apb_in_reset),
    .bank_cfg           (bank_cfg),
    .bank_commit        (bank_commit),
    .status_toggle      (status_toggle),
    .status_held        (status_held),
    .status_echo        (status_echo),
    .status_taken       (status_taken),
    .status_refresh     (status_refresh),
    .job_accept         (job_accept),
    .pilot_chunk        (pilot_chunk),
    .pilot_bank         (pilot_bank),
    .pilot_tag          (pilot_tag),
    .seq_idle           (seq_idle),
    .accept_allowed     (accept_allowed),
    .job_empty          (job_empty),
    .job_k_last         (job_k_last),
    .load_done          (load_done),
    .length_error       (length_error),
    .job_cfg            (job_cfg),
    .job_chunk          (job_chunk),
    .job_tag            (job_tag),
    .job_nest           (job_nest),
    .job_lanes          (job_lanes),
    .job_error          (job_error),
    .job_start          (job_start),
    .gen_start          (gen_start),
    .gen_done           (gen_done),
    .store_rotate       (store_rotate),
    .store_read         (store_read),
    .store_symbol       (store_symbol),
    .shared_gate_en     (shared_gate_en),
    .gen_gate_en        (gen_gate_en),
    .out_gate_en        (out_gate_en),
    .lane_gate_en       (lane_gate_en),
    .load_gate_en       (load_gate_en),
    .est_gate_en        (est_gate_en),
    .canc_gate_en       (canc_gate_en),
    .drain_gate_en      (drain_gate_en),
    .pass_start         (pass_start),
    .pass_cancel        (pass_cancel),
    .pass_identity      (pass_identity),
    .pass_from_residual (pass_from_residual),
    .pass_accumulate    (pass_accumulate),
    .pass_include       (pass_include),
    .res_rd             (res_rd),
    .res_sym            (res_sym),
    .res_n              (res_n),
    .pass_done          (pass_done),
    .lane_pow           (lane_pow),
    .drain_start        (drain_start),
    .drain_finished     (drain_finished)
  );

  // Shared units' clock
  logic shared_clk;

  clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (shared_gate_en),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  // Pilot input
  logic                   ld_valid;
  logic [LANES-1:0][31:0] ld_data;
  logic                   ld_sym;
  logic [7:0]             ld_k;

  pilot_in #(
    .LANES (LANES)
  ) u_pilot_in (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pilot_valid     (pilot_valid),
    .pilot_ready     (pilot_ready),
    .pilot_data      (pilot_data),
    .pilot_last      (pilot_last),
    .seq_idle        (seq_idle),
    .accept_allowed  (accept_allowed),
    .job_empty       (job_empty),
    .job_k_last      (job_k_last),
    .job_two_symbols (job_cfg.two_symbols),
    .job_accept      (job_accept),
    .load_done       (load_done),
    .length_error    (length_error),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_sym          (ld_sym),
    .ld_k            (ld_k)
  );

  // Gold sequences and the pilot store
  gold_gen u_gold_gen (
    .clk             (shared_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .gate_en         (gen_gate_en),
    .start           (gen_start),
    .crb0            (job_cfg.crb0),
    .chunk           (job_chunk),
    .slot            (job_cfg.slot),
    .first_symbol    (job_cfg.first_symbol),
    .low_papr        (job_cfg.low_papr),
    .nscid           (job_cfg.nscid),
    .nid0_scid0      (job_cfg.nid0_scid0),
    .nid0_scid1      (job_cfg.nid0_scid1),
    .nid1_scid0      (job_cfg.nid1_scid0),
    .nid1_scid1      (job_cfg.nid1_scid1),
    .done            (gen_done),
    .rotate          (store_rotate),
    .rotate_identity (pass_identity),
    .read            (store_read),
    .read_identity   (pass_identity),
    .read_symbol     (store_symbol),
    .res_pilot       (res_pilot)
  );

  // Estimator lanes
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    lane #(
      .LANE_INDEX (lane_index)
    ) u_lane (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .lane_gate_en       (lane_gate_en[lane_index]),
      .load_gate_en       (load_gate_en),
      .est_gate_en        (est_gate_en),
      .canc_gate_en       (canc_gate_en),
      .drain_gate_en      (drain_gate_en),
      .job_start          (job_start),
      .job_two_symbols    (job_cfg.two_symbols),
      .job_nest           (job_nest),
      .job_coef0          (job_cfg.coef0),
      .job_coef1          (job_cfg.coef1),
      .job_coef2          (job_cfg.coef2),
      .job_layer_mask     (job_cfg.layer_mask),
      .ld_valid           (ld_valid),
      .ld_data            (ld_data[lane_index]),
      .ld_sym             (ld_sym),
      .ld_k               (ld_k),
      .pass_start         (pass_start),
      .pass_cancel        (pass_cancel),
      .pass_identity      (pass_identity),
      .pass_from_residual (pass_from_residual),
      .pass_accumulate    (pass_accumulate),
      .pass_include       (pass_include),
      .res_rd             (res_rd),
      .res_sym            (res_sym),
      .res_n              (res_n),
      .res_pilot          (res_pilot),
      .pass_done          (pass_done[lane_index]),
      .pow                (lane_pow[lane_index]),
      .drain_rd           (drain_rd[lane_index]),
      .drain_addr         (drain_addr),
      .drain_data         (drain_data[lane_index])
    );
  end

  // Estimate output
  est_out #(
    .LANES (LANES)
  ) u_est_out (
    .clk                (shared_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .gate_en            (out_gate_en),
    .drain_start        (drain_start),
    .job_lanes          (job_lanes),
    .job_nest           (job_nest),
    .job_two_identities (job_cfg.two_identities),
    .job_chunk          (job_chunk),
    .job_tag            (job_tag),
    .job_error          (job_error),
    .drain_rd           (drain_rd),
    .drain_addr         (drain_addr),
    .drain_data         (drain_data),
    .est_valid          (est_valid),
    .est_ready          (est_ready),
    .est_data           (est_data),
    .est_last           (est_last),
    .est_error          (est_error),
    .est_chunk          (est_chunk),
    .est_tag            (est_tag),
    .est_lane           (est_lane),
    .est_n              (est_n),
    .est_identity       (est_identity),
    .est_comb           (est_comb),
    .drain_finished     (drain_finished)
  );

endmodule
