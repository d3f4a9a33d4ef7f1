// Lane start-up testbench

`timescale 1ns/1ps

module lane_start_tb;

  localparam int BEFORE_RESET = 24;
  localparam int RESET_CYCLES = 8;
  localparam int AFTER_RESET = 64;

  logic         clk = 1'b0;
  logic         rst = 1'b0;
  logic         lane_gate_en = 1'b1;
  logic [15:0][22:0] pow;
  logic         pass_done;
  logic [127:0] drain_data;

  // every command input idles, so that only the start state can raise a request
  lane #(.LANE_INDEX(0)) u_lane (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .lane_gate_en       (lane_gate_en),
    .load_gate_en       (1'b0),
    .est_gate_en        (1'b0),
    .canc_gate_en       (1'b0),
    .drain_gate_en      (1'b0),
    .job_start          (1'b0),
    .job_two_symbols    (1'b1),
    .job_nest           (6'd48),
    .job_coef0          (10'd102),
    .job_coef1          (10'd51),
    .job_coef2          (10'd26),
    .job_layer_mask     (16'hFFFF),
    .ld_valid           (1'b0),
    .ld_data            (32'd0),
    .ld_sym             (1'b0),
    .ld_k               (8'd0),
    .pass_start         (1'b0),
    .pass_cancel        (1'b0),
    .pass_identity      (1'b0),
    .pass_from_residual (1'b0),
    .pass_accumulate    (1'b0),
    .pass_include       (8'd0),
    .res_rd             (1'b0),
    .res_sym            (1'b0),
    .res_n              (6'd0),
    .res_pilot          (8'd0),
    .pass_done          (pass_done),
    .pow                (pow),
    .drain_rd           (1'b0),
    .drain_addr         (8'd0),
    .drain_data         (drain_data)
  );

  always #0.5 clk = ~clk;

  // Force each control register of the lane to a random value for the first tenth of a cycle
  // and release it, so that the lane starts from an arbitrary state. The simulator's own
  // start state is unknown rather than random, and an unknown request raises no check.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("start_seed=%d", seed));
    void'($urandom(seed));
    force u_lane.pass_active = 1'($urandom);
    force u_lane.stage_valid = 4'($urandom);
    force u_lane.residual_write = 1'($urandom);
    force u_lane.prologue_step = 3'($urandom);
    force u_lane.fetch_second = 1'($urandom);
    force u_lane.fetched = 2'($urandom);
    force u_lane.pass_done = 1'($urandom);
    force u_lane.u_load_packer.taken = 1'($urandom);
    force u_lane.u_smoother.mul_valid = 1'($urandom);
    force u_lane.u_smoother.mul_channel = 2'($urandom);
    force u_lane.u_smoother.acc_valid = 1'($urandom);
    force u_lane.u_smoother.burst_step = 3'($urandom);
    force u_lane.u_smoother.word_valid = 1'($urandom);
    force u_lane.tap_write = 1'($urandom);
    #0.1;
    release u_lane.pass_active;
    release u_lane.stage_valid;
    release u_lane.residual_write;
    release u_lane.prologue_step;
    release u_lane.fetch_second;
    release u_lane.fetched;
    release u_lane.pass_done;
    release u_lane.u_load_packer.taken;
    release u_lane.u_smoother.mul_valid;
    release u_lane.u_smoother.mul_channel;
    release u_lane.u_smoother.acc_valid;
    release u_lane.u_smoother.burst_step;
    release u_lane.u_smoother.word_valid;
    release u_lane.tap_write;
  end

  // count the cycles before reset in which the start state raises a request
  int requests = 0;

  always @(posedge clk)
    if (rst === 1'b0 && (u_lane.tap_write === 1'b1 || u_lane.residual_write === 1'b1 || u_lane.fetch_read === 1'b1))
      requests++;

  initial begin
    int start_requests;

    // run from the start state with the reset low
    repeat (BEFORE_RESET) @(negedge clk);
    start_requests = requests;
    $display("lane_start_tb: %0d of %0d cycles before reset with a tap write, residual write or tap fetch", start_requests,
             BEFORE_RESET);

    // reset, then idle
    rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (AFTER_RESET) @(negedge clk);

    // a start state that raises no request shows nothing about the checks
    if (start_requests == 0) begin
      $display("lane_start_tb: the start state raised no request, so the run shows nothing");
      $display("lane_start_tb: FAIL");
    end else if (requests != start_requests) begin
      $display("lane_start_tb: %0d requests after reset with every input idle", requests - start_requests);
      $display("lane_start_tb: FAIL");
    end else begin
      $display("lane_start_tb: PASS");
    end
    $finish;
  end

endmodule
