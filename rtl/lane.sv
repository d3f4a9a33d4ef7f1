// Estimator lane

module lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              lane_gate_en,
  input  logic              load_gate_en,
  input  logic              est_gate_en,
  input  logic              canc_gate_en,
  input  logic              drain_gate_en,
  input  logic              job_start,
  input  logic              job_two_symbols,
  input  logic [5:0]        job_nest,
  input  logic [9:0]        job_coef0,
  input  logic [9:0]        job_coef1,
  input  logic [9:0]        job_coef2,
  input  logic [15:0]       job_layer_mask,
  input  logic              ld_valid,
  input  logic [31:0]       ld_data,
  input  logic              ld_sym,
  input  logic [7:0]        ld_k,
  input  logic              pass_start,
  input  logic              pass_cancel,
  input  logic              pass_identity,
  input  logic              pass_from_residual,
  input  logic              pass_accumulate,
  input  logic [7:0]        pass_include,
  input  logic              res_rd,
  input  logic              res_sym,
  input  logic [5:0]        res_n,
  input  logic [7:0]        res_pilot,
  output logic              pass_done,
  output logic [15:0][22:0] pow,
  input  logic              drain_rd,
  input  logic [7:0]        drain_addr,
  output logic [127:0]      drain_data
);

  logic                  lane_clk;
  logic                  config_clk;
  logic                  pass_clk;
  logic                  read_clk;
  logic                  drain_clk;

  logic                  pass_active;
  logic                  cancel_mode;
  logic                  identity;
  logic                  from_residual;
  logic                  accumulate;
  logic [7:0]            cancel_layers;
  logic                  two_symbols;
  logic [5:0]            nest;
  logic [7:0]            layer_mask;
  logic                  estimate_enable;
  logic                  cancel_enable;

  logic [4:1]            stage_valid;
  logic [4:1]            stage_symbol;
  logic [4:1][5:0]       stage_index;
  logic [4:1][7:0]       stage_pilot;
  logic [4:1]            stage_last;
  logic [4:3]            cancel_stage;
  logic                  final_word;

  logic [7:0]            read_address;
  logic [127:0]          residual_rdata;
  logic [127:0]          residual_word;
  logic                  residual_write;
  logic                  residual_write_last;
  logic [7:0]            residual_write_address;
  logic [127:0]          residual_wdata;
  logic                  residual_ce;
  logic                  residual_we;
  logic [7:0]            residual_address;

  logic                  load_slot_valid;
  logic [1:0]            load_slot;
  logic [31:0]           load_slot_data;
  logic                  load_word_done;
  logic [7:0]            load_word_address;

  logic                  raw_load;
  logic [5:0]            raw_index;
  logic [3:0][19:0]      raw;
  logic                  raw_shift;

  logic                  tap_write;
  logic [7:0]            tap_write_address;
  logic [127:0]          tap_wdata;
  logic                  tap_last;
  logic [5:0]            tap_index;
  logic                  tap_comb;
  logic [127:0]          tap_rdata;
  logic [127:0]          tap_word;
  logic                  tap_ce;
  logic                  tap_we;
  logic [7:0]            tap_address;

  logic                  fetch_word;
  logic [5:0]            fetch_index;
  logic                  fetch_second;
  logic [5:0]            fetch_second_index;
  logic [2:0]            prologue_step;
  logic                  prologue_fetch;
  logic                  fetch_read;
  logic                  fetch_comb;
  logic [5:0]            fetch_n;
  logic [7:0]            fetch_address;
  logic [1:0]            fetched;
  logic [1:0]            fetched_comb;

  logic [1:0][31:0]      cancel_result;

  // lane clock
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_gate_en | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // pass state
  always_ff @(posedge lane_clk) begin
    if (rst)
      pass_active <= 1'b0;
    else if (pass_start)
      pass_active <= 1'b1;
    else if (pass_done)
      pass_active <= 1'b0;
  end

  clock_gate u_config_gate (
    .clk         (lane_clk),
    .enable      (pass_start | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cancel_mode   <= pass_cancel;
    identity      <= pass_identity;
    from_residual <= pass_from_residual;
    accumulate    <= pass_accumulate;
    cancel_layers <= pass_include;
    two_symbols   <= job_two_symbols;
    nest          <= job_nest;
    layer_mask    <= pass_identity ? job_layer_mask[15:8] : job_layer_mask[7:0];
  end

  // The phase gates also stay open until pass_done, so that the pipeline tail after the
  // last read never depends on when the sequencer drops its enable.
  assign estimate_enable = est_gate_en | (pass_active & ~cancel_mode);
  assign cancel_enable   = canc_gate_en | (pass_active & cancel_mode);

  // read pipeline, stage k is k cycles after res_rd
  assign final_word = (res_sym == two_symbols) & (res_n == nest - 6'd1);

  always_ff @(posedge lane_clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], res_rd};
  end

  clock_gate u_pass_gate (
    .clk         (lane_clk),
    .enable      (estimate_enable | cancel_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    stage_symbol <= {stage_symbol[3:1], res_sym};
    stage_index  <= {stage_index[3:1], res_n};
    stage_pilot  <= {stage_pilot[3:1], res_pilot};
    stage_last   <= {stage_last[3:1], final_word};
  end

  assign cancel_stage = stage_valid[4:3] & {2{cancel_mode}};

  // residual buffer
  assign read_address = (from_residual & ~cancel_mode ? 8'd96 : 8'd0) + (res_sym ? 8'd48 : 8'd0)
                        + {2'b00, res_n};

  assign residual_ce      = res_rd | residual_write;
  assign residual_we      = residual_write & ~res_rd;
  assign residual_address = res_rd ? read_address : residual_write_address;

  sram_256x128 u_residual_ram (
    .clk   (lane_clk),
    .ce    (residual_ce),
    .we    (residual_we),
    .addr  (residual_address),
    .wdata (residual_wdata),
    .rdata (residual_rdata)
  );

  // capture the read data only, because a write in the next cycle changes the buffer's output
  clock_gate u_read_gate (
    .clk         (lane_clk),
    .enable      (stage_valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    residual_word <= residual_rdata;

  // residual writes: packed pilot words, and the canceller's residual in region S
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      residual_write      <= 1'b0;
      residual_write_last <= 1'b0;
    end else begin
      residual_write      <= load_word_done | cancel_stage[4];
      residual_write_last <= cancel_stage[4] & stage_last[4];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (load_word_done)
      residual_write_address <= load_word_address;
    else
      residual_write_address <= 8'd96 + (stage_symbol[4] ? 8'd48 : 8'd0) + {2'b00, stage_index[4]};
  end

  // write data slots, RE k = 4n + slot
  for (genvar i = 0; i < 4; i++) begin : g_residual_slot
    logic        slot_clk;
    logic        slot_load;
    logic [31:0] slot_data;

    assign slot_load = (load_slot_valid & (load_slot == i)) | cancel_stage[3 + i % 2];

    clock_gate u_residual_data_gate (
      .clk         (lane_clk),
      .enable      (slot_load | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot_data <= load_slot_valid ? load_slot_data : cancel_result[i / 2];

    assign residual_wdata[32 * i +: 32] = slot_data;
  end

  lane_load_packer u_load_packer (
    .clk          (lane_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .gate_enable  (load_gate_en),
    .ld_valid     (ld_valid),
    .ld_data      (ld_data),
    .ld_sym       (ld_sym),
    .ld_k         (ld_k),
    .slot_valid   (load_slot_valid),
    .slot         (load_slot),
    .slot_data    (load_slot_data),
    .word_done    (load_word_done),
    .word_address (load_word_address)
  );

  // estimation
  lane_estimator u_estimator (
    .clk         (lane_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sign_load   (stage_valid[1] & ~cancel_mode),
    .front_valid (stage_valid[2] & ~cancel_mode),
    .symbol      (stage_symbol[2]),
    .index       (stage_index[2]),
    .pilot       (stage_pilot[1]),
    .two_symbols (two_symbols),
    .raw_shift   (raw_shift),
    .word        (residual_word),
    .raw_load    (raw_load),
    .raw_index   (raw_index),
    .raw         (raw)
  );

  lane_smoother u_smoother (
    .clk         (lane_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .raw_load    (raw_load),
    .raw_index   (raw_index),
    .raw         (raw),
    .two_symbols (two_symbols),
    .nest        (nest),
    .coef_load   (pass_start),
    .coef0       (job_coef0),
    .coef1       (job_coef1),
    .coef2       (job_coef2),
    .identity    (identity),
    .layer_mask  (layer_mask),
    .raw_shift   (raw_shift),
    .tap_write   (tap_write),
    .tap_address (tap_write_address),
    .tap_data    (tap_wdata),
    .tap_last    (tap_last),
    .tap_index   (tap_index),
    .tap_comb    (tap_comb)
  );

  lane_power u_power (
    .clk       (lane_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .job_start (job_start),
    .update    (tap_write & accumulate & ~cancel_mode),
    .group     ({identity, tap_comb}),
    .word      (tap_wdata),
    .pow       (pow)
  );

  // tap fetches for cancellation: n = 0, 0 and 1 before the first read, then
  // min(n + 2, N - 1) with the last symbol's read of n, comb 0 then comb 1
  assign fetch_word  = res_rd & pass_active & cancel_mode & (res_sym == two_symbols);
  assign fetch_index = res_n + 6'd2 > nest - 6'd1 ? nest - 6'd1 : res_n + 6'd2;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      fetch_second  <= 1'b0;
      prologue_step <= 3'd0;
    end else begin
      fetch_second <= fetch_word;
      if (pass_start && pass_cancel)
        prologue_step <= 3'd1;
      else if (prologue_step == 3'd0 || prologue_step == 3'd6)
        prologue_step <= 3'd0;
      else
        prologue_step <= prologue_step + 3'd1;
    end
  end

  always_ff @(posedge lane_clk)
    fetch_second_index <= fetch_index;

  assign prologue_fetch = prologue_step != 3'd0;
  assign fetch_read     = fetch_word | fetch_second | prologue_fetch;
  assign fetch_comb     = fetch_second | (prologue_fetch & ~prologue_step[0]);

  always_comb begin
    if (fetch_second)
      fetch_n = fetch_second_index;
    else if (prologue_fetch)
      fetch_n = prologue_step >= 3'd5 ? 6'd1 : 6'd0;
    else
      fetch_n = fetch_index;
  end

  assign fetch_address = (identity ? 8'd96 : 8'd0) + (fetch_comb ? 8'd48 : 8'd0) + {2'b00, fetch_n};

  // a fetched word reaches the canceller's window two cycles later
  always_ff @(posedge lane_clk) begin
    if (rst)
      fetched <= 2'b00;
    else
      fetched <= {fetched[0], fetch_read};
  end

  always_ff @(posedge lane_clk)
    fetched_comb <= {fetched_comb[0], fetch_comb};

  lane_canceller u_canceller (
    .clk            (lane_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .enable         (cancel_enable),
    .cancel_layers  (cancel_layers),
    .window_shift   (fetched[1]),
    .window_comb    (fetched_comb[1]),
    .tap_word       (tap_word),
    .spread_comb    (cancel_stage[3]),
    .spread_symbol  (stage_symbol[3:2]),
    .subtract_comb  (cancel_stage[4]),
    .subtract_pilot (cancel_stage[4] ? stage_pilot[4][7:4] : stage_pilot[3][3:0]),
    .word           (residual_word),
    .result         (cancel_result)
  );

  // tap buffer
  assign tap_ce      = drain_rd | fetch_read | tap_write;
  assign tap_we      = tap_write & ~drain_rd & ~fetch_read;
  assign tap_address = drain_rd ? drain_addr : (fetch_read ? fetch_address : tap_write_address);

  sram_256x128 u_tap_ram (
    .clk   (lane_clk),
    .ce    (tap_ce),
    .we    (tap_we),
    .addr  (tap_address),
    .wdata (tap_wdata),
    .rdata (tap_rdata)
  );

  clock_gate u_drain_gate (
    .clk         (lane_clk),
    .enable      (drain_gate_en | cancel_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk)
    tap_word <= tap_rdata;

  assign drain_data = tap_word;

  // end of pass, the cycle after its last write
  always_ff @(posedge lane_clk) begin
    if (rst)
      pass_done <= 1'b0;
    else
      pass_done <= (tap_write & tap_last) | (residual_write & residual_write_last);
  end

  // Latency bound: the tap write of n comes at most 12 cycles after the read of the word
  // (S-1, min(n+2, N-1)), which is the last word that n uses. The checks wait until the
  // synchronized reset has been seen high, because the start state before the first reset is
  // arbitrary and can hold any mix of requests.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      reset_seen <= 1'b1;
  end

  logic       final_read;
  logic [5:0] write_target;

  assign final_read   = res_rd & ~cancel_mode & (res_sym == two_symbols);
  assign write_target = tap_index + 6'd2 > nest - 6'd1 ? nest - 6'd1 : tap_index + 6'd2;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    tap_write |->
      ($past(final_read, 1) && $past(res_n, 1) == write_target) ||
      ($past(final_read, 2) && $past(res_n, 2) == write_target) ||
      ($past(final_read, 3) && $past(res_n, 3) == write_target) ||
      ($past(final_read, 4) && $past(res_n, 4) == write_target) ||
      ($past(final_read, 5) && $past(res_n, 5) == write_target) ||
      ($past(final_read, 6) && $past(res_n, 6) == write_target) ||
      ($past(final_read, 7) && $past(res_n, 7) == write_target) ||
      ($past(final_read, 8) && $past(res_n, 8) == write_target) ||
      ($past(final_read, 9) && $past(res_n, 9) == write_target) ||
      ($past(final_read, 10) && $past(res_n, 10) == write_target) ||
      ($past(final_read, 11) && $past(res_n, 11) == write_target) ||
      ($past(final_read, 12) && $past(res_n, 12) == write_target))
    else $error("lane %0d: tap write of n = %0d more than 12 cycles after its last read", LANE_INDEX, tap_index);

  // single-port buffers: the schedule never lets two requests meet
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(res_rd && residual_write))
    else $error("lane %0d: residual read and write in one cycle", LANE_INDEX);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(tap_write && (drain_rd || fetch_read)))
    else $error("lane %0d: tap write meets a tap read", LANE_INDEX);
`endif

endmodule
