// CORE_STATUS status loop testbench

`timescale 1ns/1ps

// Shared with the bound checkers, so that this bench reads only the ports
package status_loop_record;

  localparam realtime NEVER = -1.0e9;
  localparam realtime KEEP_NS = 20000.0;

  bit history_bound = 1'b0;
  bit loop_bound = 1'b0;
  bit loop_absent = 1'b0;

  // core word
  bit         word_known = 1'b0;
  logic [3:0] word_now = '0;
  realtime    word_since = NEVER;
  realtime    word_end [16] = '{default: NEVER};
  realtime    seen_fall [2] = '{default: NEVER};
  int         word_changes = 0;
  int         ready_unseen_words = 0;

  // sends and loads
  localparam int SENDS_KEPT = 8;
  realtime send_last [16] = '{default: NEVER};
  realtime send_times [$];
  logic [3:0] send_words [$];
  realtime seen_clear_load [2] = '{default: NEVER};
  realtime load_last = NEVER;
  int      sends = 0;
  int      loads = 0;
  int      passes = 0;
  int      long_rounds = 0;
  int      cleared_flights = 0;
  int      cleared_loads = 0;
  int      loop_failures = 0;
  int      send_failures = 0;
  int      loop_phase = 0;

  // the APB side's clear
  bit      clear_on = 1'b0;
  realtime clear_begin = NEVER;
  realtime clear_end = NEVER;
  realtime clear_fall = NEVER;
  realtime reset_fall = NEVER;
  bit      core_in_reset_seen = 1'b0;
  int      clears = 0;

  // core clock stops
  realtime stop_begin [$];
  realtime stop_end [$];
  bit      stop_on = 1'b0;

  function automatic void note_word(realtime at, logic [3:0] value);
    if (word_known && value === word_now)
      return;
    if (word_known) begin
      word_end[word_now] = at;
      for (int bank = 0; bank < 2; bank++)
        if (word_now[2 + bank] && !value[2 + bank])
          seen_fall[bank] = at;
      word_changes++;
    end
    if (value[1] && value[3:2] == 2'b00)
      ready_unseen_words++;
    word_now = value;
    word_since = at;
    word_known = 1'b1;
  endfunction

  // Keep the last few sends however old, so that a word sent long ago
  // and loaded since is still known.
  function automatic void note_send(realtime at, logic [3:0] value);
    send_last[value] = at;
    sends++;
    send_times.push_back(at);
    send_words.push_back(value);
    while (send_times.size() > SENDS_KEPT && send_times[0] < at - KEEP_NS) begin
      void'(send_times.pop_front());
      void'(send_words.pop_front());
    end
  endfunction

  function automatic void note_load(realtime at, logic [3:0] value);
    loads++;
    load_last = at;
    for (int bank = 0; bank < 2; bank++)
      if (!value[2 + bank])
        seen_clear_load[bank] = at;
  endfunction

  // Release 1.1 has no sends, so there a word counts as sent while it is held.
  function automatic bit sent_since(logic [3:0] value, realtime from_time);
    if (loop_absent)
      return (word_known && word_now === value) || word_end[value] >= from_time;
    return send_last[value] >= from_time;
  endfunction

  // time between two instants with the core clock running
  function automatic realtime running_time(realtime from_time, realtime to_time);
    realtime total;
    realtime first;
    realtime last;
    total = to_time - from_time;
    for (int index = 0; index < stop_begin.size(); index++) begin
      first = stop_begin[index] > from_time ? stop_begin[index] : from_time;
      last = index < stop_end.size() ? stop_end[index] : to_time;
      if (last > to_time)
        last = to_time;
      if (last > first)
        total -= last - first;
    end
    return total;
  endfunction

  function automatic void note_stop(realtime at);
    stop_begin.push_back(at);
    stop_on = 1'b1;
    while (stop_end.size() > 0 && stop_end[0] < at - KEEP_NS) begin
      void'(stop_begin.pop_front());
      void'(stop_end.pop_front());
    end
  endfunction

  function automatic void note_restart(realtime at);
    stop_end.push_back(at);
    stop_on = 1'b0;
  endfunction

endpackage

// Record every word that core_status holds. It is sampled at the falling
// edge, so each change is timed at the rising edge before it.
module status_word_history (
  input logic       clk,
  input logic [3:0] core_status
);

  realtime edge_at = 0.0;

  initial
    status_loop_record::history_bound = 1'b1;

  always @(posedge clk)
    edge_at = $realtime;

  always @(negedge clk)
    status_loop_record::note_word(edge_at, core_status);

endmodule

// The APB side's view of either reset, as its registers see it at each edge
module status_clear_watch (
  input logic apb_clk,
  input logic apb_rst,
  input logic core_in_reset
);

  realtime last_edge = 0.0;

  always @(posedge apb_clk) begin
    bit clear;
    clear = apb_rst || core_in_reset;
    status_loop_record::core_in_reset_seen = core_in_reset;
    if (clear && !status_loop_record::clear_on) begin
      status_loop_record::clear_on = 1'b1;
      status_loop_record::clear_begin = $realtime;
      status_loop_record::clear_fall = status_loop_record::reset_fall;
      status_loop_record::clears++;
    end else if (!clear && status_loop_record::clear_on) begin
      status_loop_record::clear_on = 1'b0;
      status_loop_record::clear_end = last_edge;
    end
    last_edge = $realtime;
  end

endmodule

// Lane count and top of the variant under test
`ifndef ELDFELL_LANES
`define ELDFELL_LANES 3
`endif
`ifndef ELDFELL_TOP
`define ELDFELL_TOP eldfell_ce
`endif

module status_loop_tb;

  import status_loop_record::NEVER;

  localparam int LANES = `ELDFELL_LANES;
  localparam int PILOT_BITS = 32 * LANES;
  localparam real APB_PERIOD = 5.0;
  localparam real DRIVE_SKEW = 0.1;
  localparam real CHECK_DELAY = 1.0;
  localparam int APB_TIMEOUT = 64;
  localparam int POLL_LIMIT = 64;
  localparam int MAX_REPORTED = 20;
  int max_errors = 60;
  localparam int PHASES = 6;
  localparam int PLACEMENTS = 3;
  localparam int RELEASE_LIMIT = 10;

  // register map
  localparam int BANK_STRIDE = 'h40;
  localparam int FIELD_REGISTERS = 8;
  localparam logic [11:0] REG_CARRIER = 12'h000;
  localparam logic [11:0] REG_SLOT = 12'h004;
  localparam logic [11:0] REG_MASK = 12'h014;
  localparam logic [11:0] REG_CTRL = 12'h020;
  localparam logic [11:0] REG_CORE_STATUS = 12'h084;
  localparam int STATE_FREE = 0;
  localparam int STATE_COMMITTED = 1;
  localparam int STATE_RELEASING = 2;

  // one PRB, one symbol, one identity, lane 0: 12 pilot beats and 6 estimate beats
  localparam int SMALL_BEATS = 12;
  localparam int SMALL_ESTIMATES = 6;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;

  logic pilot_valid = 1'b0;
  logic pilot_ready;
  logic [PILOT_BITS-1:0] pilot_data = '0;
  logic pilot_last = 1'b0;
  logic [4:0] pilot_chunk = '0;
  logic pilot_bank = 1'b0;
  logic [3:0] pilot_tag = '0;

  logic est_valid;
  logic est_ready = 1'b1;
  logic [127:0] est_data;
  logic est_last;
  logic est_error;
  logic [4:0] est_chunk;
  logic [3:0] est_tag;
  logic [2:0] est_lane;
  logic [5:0] est_n;
  logic est_identity;
  logic est_comb;

  logic pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [511:0] pt_out_data;

  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  `ELDFELL_TOP dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .pilot_valid  (pilot_valid),
    .pilot_ready  (pilot_ready),
    .pilot_data   (pilot_data),
    .pilot_last   (pilot_last),
    .pilot_chunk  (pilot_chunk),
    .pilot_bank   (pilot_bank),
    .pilot_tag    (pilot_tag),
    .est_valid    (est_valid),
    .est_ready    (est_ready),
    .est_data     (est_data),
    .est_last     (est_last),
    .est_error    (est_error),
    .est_chunk    (est_chunk),
    .est_tag      (est_tag),
    .est_lane     (est_lane),
    .est_n        (est_n),
    .est_identity (est_identity),
    .est_comb     (est_comb),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "coherence";
  real period_ns = 0.889;
  int seed = 1;
  int model = 0;
  real run_ns = 100000.0;
  bit small_jobs = 1'b1;
  bit core_resets = 1'b0;
  bit apb_resets = 1'b0;
  bit releases = 1'b0;
  bit stops = 1'b0;
  bit restarts = 1'b0;
  bit pairs = 1'b0;
  bit running = 1'b1;
  int drivers_done = 0;
  bit checks_armed = 1'b0;
  bit verbose = 1'b0;

  // bounds, in ns and apb_clk cycles
  real fresh_ns;
  real age_ns;
  int reset_cycles;

  // minimum events for a pass
  int min_reads = 0;
  int min_loads = 0;
  int min_jobs = 0;
  int min_read_changes = 0;
  int min_core_resets = 0;
  int min_apb_resets = 0;
  int min_releases = 0;
  int min_stopped_releases = 0;
  int min_stops = 0;
  int min_per_phase = 0;
  int min_timed_releases = 0;
  int min_stale_rounds = 0;
  int min_unseen_rounds = 0;
  int min_pairs = 0;

  // random streams
  logic [31:0] rng_job = 32'h1;
  logic [31:0] rng_apb = 32'h2;
  logic [31:0] rng_reset = 32'h3;
  logic [31:0] rng_est = 32'h4;

  // results
  int errors = 0;
  int tag_errors [string];
  int reads = 0;
  int checked_reads = 0;
  int stopped_reads = 0;
  int slverr_reads = 0;
  int cleared_reads = 0;
  int early_cleared_reads = 0;
  int fresh_required = 0;
  int stale_reads = 0;
  int read_changes = 0;
  logic [3:0] last_read_word = '0;
  real max_age = 0.0;
  real max_stale_stable = 0.0;
  int core_reset_count = 0;
  int apb_reset_count = 0;
  int stop_count = 0;
  int placed [PLACEMENTS][PHASES];
  int release_count = 0;
  int stopped_release_count = 0;
  int release_polls = 0;
  int stopped_polls = 0;
  int timed_releases = 0;
  int untimed_releases = 0;
  real max_release = 0.0;
  int sent_word_reads = 0;
  int sent_zero_reads = 0;
  int jobs_started = 0;
  int jobs_done = 0;
  int jobs_lost = 0;
  int beats_checked = 0;
  int maybe_empty_jobs = 0;
  int case_jobs = 0;
  int waited_jobs = 0;
  int stale_rounds = 0;
  int unseen_rounds = 0;

  // pairs by first bank and by a word in flight at the first RELEASE
  int pair_count [2][2];
  real pair_first_busy [2][2];
  real pair_first_free [2][2];
  real pair_second_busy [2][2];
  real pair_second_free [2][2];
  int pair_total = 0;
  int pair_missed = 0;
  int pair_untimed = 0;
  real lead_least = 1.0e9;
  real lead_most = 0.0;

  // reset and clock history
  realtime last_core_fall = NEVER;
  realtime last_core_rise = NEVER;
  realtime last_apb_fall = NEVER;
  realtime last_apb_rise = NEVER;
  bit core_clock_stop = 1'b0;
  bit core_clock_halted = 1'b0;
  realtime stop_start = NEVER;
  realtime stop_end = NEVER;
  int bank_programmed [2] = '{-1, -1};
  bit bank_committed [2] = '{1'b0, 1'b0};
  bit job_bank = 1'b0;

  // DR-23: banks read free since their last commit
  bit bank_read_free [2] = '{1'b1, 1'b1};
  realtime bank_free_at [2] = '{NEVER, NEVER};

  // release timing: end of each RELEASE write's access, and of the last access
  realtime release_write_at [2] = '{NEVER, NEVER};
  int release_limit [2] = '{RELEASE_LIMIT, RELEASE_LIMIT};
  string release_case [2] = '{"", ""};
  real release_busy [2] = '{0.0, 0.0};
  real release_free [2] = '{-1.0, -1.0};
  realtime last_access_done = NEVER;
  realtime apb_edge_at = NEVER;

  // errors

  function automatic string tag_counts();
    string text;
    text = "";
    foreach (tag_errors[tag])
      text = {text, $sformatf(" %s %0d", tag, tag_errors[tag])};
    return text == "" ? " none" : text;
  endfunction

  function automatic void finish_run(string reason);
    int total;
    total = errors + status_loop_record::loop_failures + status_loop_record::send_failures;
    if (status_loop_record::loop_failures > 0)
      tag_errors["in-flight"] = status_loop_record::loop_failures;
    if (status_loop_record::send_failures > 0)
      tag_errors["send rule"] = status_loop_record::send_failures;
    $display("failures by check:%s", tag_counts());
    if (total == 0 && reason == "") begin
      $display("BENCH PASS");
    end else begin
      if (reason == "")
        $display("run %s: %0d mismatches", test_name, total);
      else
        $display("run %s: %0d mismatches, %s", test_name, total, reason);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string tag, string message);
    errors++;
    if (tag_errors.exists(tag))
      tag_errors[tag]++;
    else
      tag_errors[tag] = 1;
    if (errors <= MAX_REPORTED)
      $display("MISMATCH at %0.3f ns: %s: %s", $realtime, tag, message);
    if (errors + status_loop_record::loop_failures >= max_errors)
      finish_run($sformatf("stopped there (%0d bench, %0d in flight)", errors, status_loop_record::loop_failures));
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic string word_text(logic [3:0] word);
    return $sformatf("BUSY %b READY %b BANK0_SEEN %b BANK1_SEEN %b", word[0], word[1], word[2], word[3]);
  endfunction

  // clocks

  // The clock stops only after a falling edge, so the last rising edge's
  // changes are sampled by the checkers before it halts.
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
      if (core_clock_stop) begin
        core_clock_halted = 1'b1;
        stop_start = $realtime;
        status_loop_record::note_stop(stop_start);
        wait (!core_clock_stop);
        stop_end = $realtime;
        status_loop_record::note_restart(stop_end);
        core_clock_halted = 1'b0;
      end
    end
  end

  // start the APB clock at a phase of its own in every run
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.05 + real'((phase_seed * 1723 + 311) % 4900) / 1000.0);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge apb_clk)
    apb_edge_at = $realtime;

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_SKEW);
  endtask

  task automatic apb_step();
    @(posedge apb_clk);
    #(DRIVE_SKEW);
  endtask

  // Wait until the loop is at the given place, to put a reset or a stop
  // there. Release 1.1 has no loop, so there the place is not waited for.
  task automatic wait_phase(int target);
    realtime limit;
    if (!status_loop_record::loop_bound)
      return;
    limit = $realtime + 2000.0;
    while (status_loop_record::loop_phase != target && $realtime < limit)
      #(0.25);
  endtask

  function automatic void note_placement(int kind);
    if (status_loop_record::loop_bound)
      placed[kind][status_loop_record::loop_phase]++;
  endfunction

  // APB master

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit core_in_reset,
                              output realtime done_at);
    int waits;
    int resets_before;
    bit reset_near;
    logic ready;
    resets_before = apb_reset_count;
    reset_near = apb_rst_n !== 1'b1 || $realtime - last_apb_rise < 3 * APB_PERIOD;
    rng_apb = xorshift(rng_apb);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= write ? data : rng_apb;
    apb_step();
    apb_enable <= 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      ready = apb_ready;
      read_data = apb_rdata;
      error = apb_slverr;
      @(posedge apb_clk);
      done_at = $realtime;
      #(DRIVE_SKEW);
      core_in_reset = status_loop_record::core_in_reset_seen;
      if (ready === 1'b1)
        break;
      if (ready !== 1'b0)
        fail("apb", $sformatf("apb_ready is %b in an access to 0x%03h", ready, address));
      waits++;
      if (waits >= APB_TIMEOUT) begin
        fail("apb", $sformatf("access to 0x%03h not completed after %0d cycles", address, waits));
        break;
      end
    end
    if (waits > 0 && !reset_near && apb_reset_count == resets_before && apb_rst_n === 1'b1)
      fail("apb", $sformatf("access to 0x%03h took %0d wait states outside an APB reset", address, waits));
    if ($isunknown(error) || (!write && $isunknown(read_data)))
      fail("apb", $sformatf("access to 0x%03h returned unknown bits (slverr %b, rdata %h)", address, error, read_data));
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  // Every access goes through one process, so that the transfer and the
  // CORE_STATUS check are built once rather than at every call.
  bit access_pending = 1'b0;
  bit access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_read_data;
  logic access_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    read_data = access_read_data;
    error = access_error;
  endtask

  task automatic apb_write_reg(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] read_data;
    apb_access(1'b1, address, data, read_data, error);
  endtask

  task automatic apb_read_reg(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'd0, read_data, error);
    if (error !== 1'b0)
      fail("apb", $sformatf("read of 0x%03h gave apb_slverr", address));
  endtask

  // CORE_STATUS checks

  // The APB side takes a toggle level at the third apb_clk edge after the
  // send, or the fourth with the model. An edge at the very instant of the
  // send may already see it, so the earliest edge counts it.
  function automatic realtime load_edge(realtime at, bit at_latest);
    realtime edge_before;
    edge_before = apb_edge_at + APB_PERIOD * $floor((at - apb_edge_at) / APB_PERIOD + 0.0002);
    if (at_latest)
      return edge_before + (model == 1 ? 4 : 3) * APB_PERIOD;
    return edge_before + (at - edge_before < 0.0015 ? 2 : 3) * APB_PERIOD;
  endfunction

  // A read returns the word left by the loads up to the edge before the one
  // that ends it: that of the last send surely loaded since the latest clear,
  // or of a later send that may already be loaded, and 0 only while no send is
  // surely loaded since the clear. A send taken at or before the clear's last
  // edge is passed on unloaded.
  function automatic void check_sent_word(logic [3:0] word, realtime done_at);
    realtime last_edge;
    realtime clear_end;
    realtime earliest_load;
    realtime latest_load;
    logic [15:0] allowed;
    bit loaded;
    string words;

    last_edge = done_at - APB_PERIOD;
    clear_end = status_loop_record::clear_end;
    allowed = '0;
    loaded = 1'b0;
    for (int index = 0; index < status_loop_record::send_times.size(); index++) begin
      earliest_load = load_edge(status_loop_record::send_times[index], 1'b0);
      latest_load = load_edge(status_loop_record::send_times[index], 1'b1);
      if (latest_load < clear_end + 0.01 || earliest_load > last_edge + 0.01)
        continue;
      if (earliest_load > clear_end + 0.01 && latest_load < last_edge + 0.01) begin
        allowed = '0;
        loaded = 1'b1;
      end
      allowed[status_loop_record::send_words[index]] = 1'b1;
    end
    if (!loaded)
      allowed[0] = 1'b1;
    sent_word_reads++;
    if (loaded && word == 4'd0 && allowed[0])
      sent_zero_reads++;
    if (!allowed[word]) begin
      words = "";
      for (int value = 0; value < 16; value++)
        if (allowed[value])
          words = {words, $sformatf(" %h", 4'(value))};
      fail("sent word", $sformatf("%s read, but the sends loaded by %0.3f ns since the clear that ended at %0.3f ns leave only%s",
                                  word_text(word), last_edge, clear_end, words));
    end
  endfunction

  // Every figure is taken at done_at, the edge that ends the access phase.
  // Times are counted with the core clock running, so a stop adds nothing
  // to a word's age or to the time it has been stable.
  function automatic void check_core_status(logic [31:0] value, logic error, bit core_in_reset, realtime done_at);
    logic [3:0] word;
    logic [3:0] current;
    realtime clear_end;
    realtime age;
    realtime stable;
    realtime since_clear;
    bit after_clear;
    bit near_stop;

    reads++;
    if (verbose)
      $display("%0.3f ns: read %h slverr %b, core_status %h since %0.3f ns, clear %0.3f to %0.3f ns", done_at,
               value[3:0], error, status_loop_record::word_now, status_loop_record::word_since,
               status_loop_record::clear_begin, status_loop_record::clear_end);
    if (core_in_reset) begin
      slverr_reads++;
      if (error !== 1'b1 || value !== 32'd0)
        fail("reset read", $sformatf("read during a core reset gave apb_slverr %b, 0x%08h; expected 1, 0", error, value));
      return;
    end
    if (error !== 1'b0) begin
      fail("reset read", $sformatf("read out of core reset gave apb_slverr, 0x%08h", value));
      return;
    end
    if (value[31:4] !== '0)
      fail("coherence", $sformatf("reserved bits read 0x%08h", value));

    word = value[3:0];
    if (word != last_read_word)
      read_changes++;
    last_read_word = word;
    current = status_loop_record::word_now;
    near_stop = status_loop_record::stop_on || status_loop_record::running_time(done_at - 60.0, done_at) < 59.0;
    if (near_stop)
      stopped_reads++;

    // DR-23
    for (int bank = 0; bank < 2; bank++)
      if (bank_read_free[bank] && word[2 + bank])
        fail("DR-23", $sformatf("%s read after bank %0d STATE read free at %0.3f ns", word_text(word), bank,
                                bank_free_at[bank]));
    if (word[1] && bank_read_free[0] && bank_read_free[1])
      fail("DR-23", $sformatf("%s read with both banks read free", word_text(word)));

    // coherence
    if (word[1] && word[3:2] == 2'b00)
      fail("coherence", $sformatf("%s: READY 1 with both BANKb_SEEN 0", word_text(word)));

    // The core side sees an APB reset first and may hand over a cleared 0,
    // which no send carries.
    if (status_loop_record::loop_bound &&
        !(word == 4'd0 && last_apb_fall > status_loop_record::clear_begin && done_at - last_apb_fall <= 3 * APB_PERIOD))
      check_sent_word(word, done_at);

    // the cleared word, until the first word after the clear arrives, which
    // takes the core clock running
    clear_end = status_loop_record::clear_end;
    after_clear = clear_end > NEVER && done_at > clear_end;
    since_clear = after_clear ? status_loop_record::running_time(clear_end, done_at) : 0.0;
    if (word == 4'd0 && after_clear && since_clear <= (reset_cycles + 1) * APB_PERIOD) begin
      cleared_reads++;
      return;
    end

    if (word == 4'd0 && after_clear && !status_loop_record::sent_since(word, status_loop_record::clear_fall - APB_PERIOD)) begin
      fail("reset word", $sformatf("the cleared word is still read %0.1f apb_clk cycles after the clear that ended at %0.3f ns; core_status holds %s",
                                   since_clear / APB_PERIOD, clear_end, word_text(current)));
      return;
    end
    // The core side sees an APB reset first and clears its held word, so the
    // APB side can load that 0 before its own clear begins.
    if (word == 4'd0 && last_apb_fall > status_loop_record::clear_begin && done_at - last_apb_fall <= 3 * APB_PERIOD) begin
      early_cleared_reads++;
      return;
    end
    if (word !== current && status_loop_record::word_end[word] <= NEVER) begin
      fail("coherence", $sformatf("%s: core_status never held that word", word_text(word)));
      return;
    end
    checked_reads++;

    // age of the word returned
    age = word === current ? 0.0 : status_loop_record::running_time(status_loop_record::word_end[word], done_at);
    if (age > max_age)
      max_age = age;
    if (age >= age_ns)
      fail("age", $sformatf("%s is %0.1f ns old at the access (core_status left it at %0.3f ns), limit %0.1f ns",
                            word_text(word), age, status_loop_record::word_end[word], age_ns));

    // after a reset, only a word sent since the reset pin fell (one apb_clk
    // cycle of margin for an extra synchronizer edge)
    if (after_clear && !status_loop_record::sent_since(word, status_loop_record::clear_fall - APB_PERIOD))
      fail("reset word", $sformatf("%s read at %0.1f apb_clk cycles after the clear that ended at %0.3f ns, but not sent since the reset pin fell at %0.3f ns",
                                   word_text(word), since_clear / APB_PERIOD, clear_end,
                                   status_loop_record::clear_fall));

    // freshness
    stable = status_loop_record::running_time(status_loop_record::word_since, done_at);
    if (word !== current) begin
      stale_reads++;
      if (stable > max_stale_stable)
        max_stale_stable = stable;
    end
    if (stable >= fresh_ns && (clear_end < status_loop_record::word_since ||
                               since_clear >= reset_cycles * APB_PERIOD)) begin
      fresh_required++;
      if (word !== current)
        fail("freshness", $sformatf("%s read, but core_status has held %s for %0.1f ns (since %0.3f ns), limit %0.1f ns",
                                    word_text(word), word_text(current), stable, status_loop_record::word_since,
                                    fresh_ns));
    end
  endfunction

  task automatic read_core_status(output logic [31:0] value);
    logic error;
    apb_access(1'b0, REG_CORE_STATUS, 32'd0, value, error);
  endtask

  // The check waits a little past the edge, so that a core_status change at
  // that edge is already in the history.
  initial begin
    bit core_in_reset;
    realtime done_at;
    forever begin
      wait (access_pending);
      apb_transfer(access_write, access_address, access_data, access_read_data, access_error, core_in_reset, done_at);
      if (!access_write && access_address == REG_CORE_STATUS) begin
        #(CHECK_DELAY);
        if (checks_armed)
          check_core_status(access_read_data, access_error, core_in_reset, done_at);
      end
      last_access_done = done_at;
      access_pending = 1'b0;
    end
  end

  // bank handling

  function automatic logic [11:0] bank_address(int bank, logic [11:0] offset);
    return 12'(bank * BANK_STRIDE) + offset;
  endfunction

  // Time a release only while both clocks run and no reset is near. With the
  // core clock stopped it lasts until the word that shows it arrives, and
  // after a clear until the first word does.
  function automatic bit release_timed(realtime from_time, realtime to_time);
    if (status_loop_record::stop_on || status_loop_record::running_time(from_time, to_time) < to_time - from_time - 0.01)
      return 1'b0;
    if (status_loop_record::clear_on || status_loop_record::clear_end > from_time - reset_cycles * APB_PERIOD)
      return 1'b0;
    return last_core_fall < from_time - reset_cycles * APB_PERIOD &&
           last_apb_fall < from_time - reset_cycles * APB_PERIOD;
  endfunction

  function automatic void check_release_time(int bank, logic [31:0] state, realtime done_at);
    real cycles;
    if (release_write_at[bank] <= NEVER || state == STATE_COMMITTED)
      return;
    cycles = (done_at - release_write_at[bank]) / APB_PERIOD;
    if (!release_timed(release_write_at[bank], done_at)) begin
      if (state == STATE_FREE) begin
        untimed_releases++;
        release_write_at[bank] = NEVER;
      end
      return;
    end
    if (state == STATE_FREE) begin
      timed_releases++;
      release_free[bank] = cycles;
      release_write_at[bank] = NEVER;
      return;
    end
    if (cycles > max_release)
      max_release = cycles;
    if (cycles > release_busy[bank])
      release_busy[bank] = cycles;
    if (cycles <= release_limit[bank] + 0.5)
      return;
    if (pairs)
      fail("pair bound", $sformatf("bank %0d, %s, still releasing %0.1f apb_clk cycles after its RELEASE at %0.3f ns, limit %0d",
                                   bank, release_case[bank], cycles, release_write_at[bank], release_limit[bank]));
    else
      fail("release bound", $sformatf("bank %0d still releasing %0.1f apb_clk cycles after RELEASE at %0.3f ns with both clocks running, limit %0d",
                                      bank, cycles, release_write_at[bank], RELEASE_LIMIT));
  endfunction

  task automatic note_release(int bank, logic error);
    if (error === 1'b0) begin
      release_write_at[bank] = last_access_done;
      release_limit[bank] = RELEASE_LIMIT;
      release_busy[bank] = 0.0;
      release_free[bank] = -1.0;
    end
  endtask

  task automatic read_state(int bank, output logic [31:0] state);
    apb_read_reg(bank_address(bank, REG_CTRL), state);
    check_release_time(bank, state, last_access_done);
    if (state == STATE_FREE && !bank_read_free[bank]) begin
      bank_read_free[bank] = 1'b1;
      bank_free_at[bank] = $realtime;
    end
  endtask

  task automatic wait_bank_free(int bank);
    logic [31:0] state;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_state(bank, state);
      if (state == STATE_FREE)
        return;
    end
    fail("deadlock", $sformatf("bank %0d not free after %0d polls", bank, POLL_LIMIT));
  endtask

  // Program one PRB on lane 0 and commit. An APB reset in between clears the
  // bank, but writes held over it complete afterwards, so the sequence starts
  // again from a free bank.
  task automatic program_bank(int bank);
    logic [31:0] state;
    logic error;
    logic any_error;
    int resets;
    forever begin
      while (apb_rst_n !== 1'b1)
        apb_step();
      resets = apb_reset_count;
      read_state(bank, state);
      if (state != STATE_FREE) begin
        bank_committed[bank] = 1'b0;
        if (state == STATE_COMMITTED) begin
          apb_write_reg(bank_address(bank, REG_CTRL), 32'd2, error);
          note_release(bank, error);
        end
        wait_bank_free(bank);
      end
      any_error = 1'b0;
      apb_write_reg(bank_address(bank, REG_CARRIER), 32'd1, error);
      any_error |= error;
      apb_write_reg(bank_address(bank, REG_MASK), 32'h0001_0001, error);
      any_error |= error;
      bank_read_free[bank] = 1'b0;
      apb_write_reg(bank_address(bank, REG_CTRL), 32'd1, error);
      any_error |= error;
      bank_committed[bank] = !error;
      if (resets == apb_reset_count && apb_rst_n === 1'b1)
        break;
    end
    if (any_error)
      fail("apb", $sformatf("bank %0d: a write or COMMIT gave apb_slverr", bank));
    bank_programmed[bank] = resets;
  endtask

  task automatic wait_bank_seen(int bank);
    logic [31:0] status;
    int resets;
    resets = apb_reset_count;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_core_status(status);
      if (status[2 + bank] === 1'b1 || apb_reset_count != resets)
        return;
    end
    fail("deadlock", $sformatf("BANK%0d_SEEN not 1 after %0d polls", bank, POLL_LIMIT));
  endtask

  // Stop the core clock with the loop at the given place and restart it at
  // a random time, unrelated to the polls.
  task automatic stop_clock(int target);
    real stop_ns;
    realtime limit;
    // Ask in the clock's high phase, so that it halts at the next falling
    // edge with no rising edge in between.
    limit = $realtime + 2000.0;
    while (status_loop_record::loop_bound && $realtime < limit &&
           (status_loop_record::loop_phase != target || clk !== 1'b1))
      #(0.1);
    core_clock_stop = 1'b1;
    wait (core_clock_halted);
    note_placement(2);
    stop_count++;
    rng_apb = xorshift(rng_apb);
    stop_ns = 40.0 + real'(rng_apb[31:16] % 16'd40000) / 250.0;
    fork
      begin
        #(stop_ns);
        core_clock_stop = 1'b0;
      end
    join_none
  endtask

  // A stop without a release: poll CORE_STATUS through it
  task automatic stop_round(int target);
    logic [31:0] status;
    stop_clock(target);
    while (core_clock_halted)
      read_core_status(status);
    repeat (4)
      read_core_status(status);
  endtask

  // Release a bank and poll its STATE and CORE_STATUS back to back until it
  // is free. Bank 1 is released with bank 0 committed, bank 0 with bank 1
  // free, so that READY must read 0 once bank 0 reads free. With stop_at
  // zero or above the core clock is stopped there before the release.
  task automatic release_round(int bank, int stop_at);
    logic [31:0] state;
    logic [31:0] status;
    logic error;
    int polls;
    bit stopped;
    realtime release_at;
    realtime restart_at;

    if (bank == 1) begin
      program_bank(1);
      wait_bank_seen(1);
      job_bank = 1'b1;
    end
    rng_apb = xorshift(rng_apb);
    repeat (8 + rng_apb[4:0])
      read_core_status(status);

    stopped = 1'b0;
    if (stop_at >= 0)
      stop_clock(stop_at);
    bank_committed[bank] = 1'b0;
    apb_write_reg(bank_address(bank, REG_CTRL), 32'd2, error);
    note_release(bank, error);
    release_at = $realtime;
    stopped = core_clock_halted;
    if (error !== 1'b0)
      fail("apb", $sformatf("RELEASE of bank %0d gave apb_slverr", bank));
    job_bank = 1'b0;

    polls = 0;
    forever begin
      read_state(bank, state);
      read_core_status(status);
      polls++;
      release_polls++;
      if (core_clock_halted) begin
        stopped_polls++;
        if (state != STATE_RELEASING)
          fail("DR-24", $sformatf("bank %0d STATE reads %0d with the core clock stopped, expected releasing", bank, state));
      end else if (state == STATE_FREE) begin
        break;
      end else if (state != STATE_RELEASING) begin
        fail("DR-23", $sformatf("bank %0d STATE reads %0d while releasing", bank, state));
      end
      if (polls > 2 * POLL_LIMIT) begin
        fail("deadlock", $sformatf("bank %0d not free after %0d polls", bank, polls));
        break;
      end

      // leave a random gap between polls, none between the two reads of one
      rng_apb = xorshift(rng_apb);
      repeat (rng_apb[1:0] == 2'd0 ? 1 : 0)
        apb_step();
    end

    // A bank released with the clock stopped is free only once the core
    // has seen the release after the restart and a word showing it is loaded.
    if (stopped) begin
      restart_at = stop_end;
      if (status_loop_record::seen_fall[bank] < restart_at)
        fail("DR-24", $sformatf("bank %0d read free at %0.3f ns, but core_status has not shown BANK%0d_SEEN 0 since the restart at %0.3f ns",
                                bank, bank_free_at[bank], bank, restart_at));
      if (!status_loop_record::loop_absent && status_loop_record::seen_clear_load[bank] < restart_at)
        fail("DR-24", $sformatf("bank %0d read free at %0.3f ns before a word with BANK%0d_SEEN 0 was loaded after the restart at %0.3f ns",
                                bank, bank_free_at[bank], bank, restart_at));
      $display("release %0d of bank %0d at %0.3f ns: core clock stopped from %0.3f to %0.3f ns, free at %0.3f ns",
               release_count, bank, release_at, stop_start, stop_end, bank_free_at[bank]);
      stopped_release_count++;
    end
    bank_programmed[bank] = -1;
    job_bank = 1'b0;
    release_count++;
  endtask

  // release pairs

  bit pair_job_busy = 1'b0;

  // Offer one job on job_bank, its first beat at the first clk edge at or
  // after accept_from
  task automatic run_pair_job(realtime accept_from);
    clk_step();
    while ($realtime - DRIVE_SKEW + period_ns < accept_from)
      clk_step();
    run_job();
    pair_job_busy = 1'b0;
  endtask

  task automatic start_pair_job(realtime accept_from);
    pair_job_busy = 1'b1;
    first_beat_at = NEVER;
    fork
      run_pair_job(accept_from);
    join_none
  endtask

  task automatic wait_pair_job();
    while (pair_job_busy)
      apb_step();
  endtask

  // Wait until the core is idle, every send is loaded and core_status has
  // been steady for twelve apb_clk cycles. BUSY can stay high for a while
  // after a job's last estimate beat, so the job's end alone is not enough.
  task automatic wait_quiet();
    while (status_loop_record::word_now[0] !== 1'b0 ||
           (status_loop_record::send_times.size() > 0 &&
            status_loop_record::send_times[$] > status_loop_record::load_last) ||
           $realtime - status_loop_record::word_since < 12 * APB_PERIOD)
      apb_step();
  endtask

  task automatic wait_pair_free(int bank);
    logic [31:0] state;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_state(bank, state);
      if (state == STATE_FREE)
        return;
      if (state != STATE_RELEASING)
        fail("pair state", $sformatf("bank %0d STATE reads %0d while releasing, %s", bank, state, release_case[bank]));
    end
    fail("deadlock", $sformatf("bank %0d not free after %0d polls, %s", bank, POLL_LIMIT, release_case[bank]));
  endtask

  // Release both banks in consecutive accesses, the first with a word in
  // flight (flight) or with the loop quiet. The job of a flight pair runs on
  // the first bank, and its first beat is accepted 8 to 12 clk cycles before
  // the first RELEASE completes, so that BUSY rising is still in flight there.
  task automatic pair_round(int first, bit flight, bit slot_job);
    int second;
    int lead;
    logic [31:0] status;
    logic error;
    realtime planned_at;
    realtime first_at;
    realtime second_at;
    realtime load_at;
    realtime send_at;
    real lead_cycles;
    bit in_flight;
    string condition;

    second = 1 - first;

    // program and commit both banks
    program_bank(first);
    program_bank(second);
    wait_bank_seen(first);
    wait_bank_seen(second);
    wait_pair_job();
    job_bank = 1'(first);

    // place the first RELEASE against the loop
    planned_at = NEVER;
    if (flight) begin
      wait_quiet();
      while (pilot_ready !== 1'b1)
        apb_step();
      apb_step();
      rng_apb = xorshift(rng_apb);
      lead = 9 + int'(rng_apb[1:0]);
      planned_at = apb_edge_at + 3 * APB_PERIOD;
      start_pair_job(planned_at - lead * period_ns);
      apb_step();
    end else begin
      if (slot_job) begin
        start_pair_job(NEVER);
        wait_pair_job();
      end
      wait_quiet();
      rng_apb = xorshift(rng_apb);
      repeat (rng_apb[2:0])
        apb_step();
    end

    // both RELEASE writes, back to back
    bank_committed[first] = 1'b0;
    apb_write_reg(bank_address(first, REG_CTRL), 32'd2, error);
    note_release(first, error);
    first_at = last_access_done;
    load_at = status_loop_record::load_last;
    if (error !== 1'b0)
      fail("apb", $sformatf("RELEASE of bank %0d gave apb_slverr", first));
    bank_committed[second] = 1'b0;
    apb_write_reg(bank_address(second, REG_CTRL), 32'd2, error);
    note_release(second, error);
    second_at = last_access_done;
    if (error !== 1'b0)
      fail("apb", $sformatf("RELEASE of bank %0d gave apb_slverr", second));
    if (second_at - first_at > 2 * APB_PERIOD + 0.01)
      fail("pair stimulus", $sformatf("the second RELEASE completed %0.1f apb_clk cycles after the first", (second_at - first_at) / APB_PERIOD));

    // The condition that held at the first RELEASE's edge, from the record.
    // A word loaded at that very edge still counts as in flight, because the
    // core sees its taken level only after the edge.
    send_at = NEVER;
    for (int index = 0; index < status_loop_record::send_times.size(); index++)
      if (status_loop_record::send_times[index] <= first_at + 0.001)
        send_at = status_loop_record::send_times[index];
    in_flight = send_at > NEVER && (send_at > load_at + 0.001 || load_at > first_at - 0.001);
    condition = in_flight ? "word in flight" : "no word in flight";
    if (in_flight != flight)
      pair_missed++;
    if (flight) begin
      lead_cycles = first_beat_at <= NEVER ? -1.0 : (first_at - first_beat_at) / period_ns;
      if (lead_cycles < lead_least)
        lead_least = lead_cycles;
      if (lead_cycles > lead_most)
        lead_most = lead_cycles;
      if (lead_cycles < 7.99 || lead_cycles > 12.01 || first_at != planned_at)
        fail("pair stimulus", $sformatf("first beat accepted %0.2f clk cycles before the RELEASE of bank %0d at %0.3f ns (planned %0.3f ns)",
                                        lead_cycles, first, first_at, planned_at));
    end
    // With the random model the refresh synchronizer can take an extra edge
    // that the commit synchronizer does not, so the core sends the changed
    // word before it sees the refresh and the answer waits for that send.
    release_limit[first] = (in_flight || model == 1) ? 10 : 6;
    release_limit[second] = 14;
    release_case[first] = $sformatf("released first, %s", condition);
    release_case[second] = $sformatf("released second after bank %0d, %s", first, condition);

    // poll each bank until it is free
    wait_pair_free(first);
    wait_pair_free(second);
    if (verbose)
      $display("%0.3f ns: pair %0d, bank %0d first, %s (last send %0.3f ns, last load %0.3f ns): releasing until %0.1f and %0.1f cycles, free at %0.1f and %0.1f",
               first_at, pair_total, first, condition, send_at, load_at, release_busy[first], release_busy[second],
               release_free[first], release_free[second]);
    pair_total++;
    release_count += 2;
    if (release_free[first] < 0.0 || release_free[second] < 0.0) begin
      pair_untimed++;
    end else begin
      pair_count[first][in_flight]++;
      if (release_busy[first] > pair_first_busy[first][in_flight])
        pair_first_busy[first][in_flight] = release_busy[first];
      if (release_free[first] > pair_first_free[first][in_flight])
        pair_first_free[first][in_flight] = release_free[first];
      if (release_busy[second] > pair_second_busy[first][in_flight])
        pair_second_busy[first][in_flight] = release_busy[second];
      if (release_free[second] > pair_second_free[first][in_flight])
        pair_second_free[first][in_flight] = release_free[second];
    end

    // read the settled word with both banks free
    rng_apb = xorshift(rng_apb);
    repeat (1 + rng_apb[1:0])
      read_core_status(status);
  endtask

  // Pairs cycle through bank 0 and bank 1 first, each quiet and in flight
  task automatic drive_pairs();
    int index;
    index = 0;
    while (running) begin
      rng_apb = xorshift(rng_apb);
      pair_round(index % 2, (index / 2) % 2 == 1, rng_apb[0]);
      index++;
    end
    wait_pair_job();
  endtask

  task automatic drive_apb();
    logic [31:0] status;
    int rounds;
    int polls;
    if (restarts) begin
      drive_restarts();
      return;
    end
    if (pairs) begin
      drive_pairs();
      return;
    end
    program_bank(0);
    wait_bank_seen(0);
    rounds = 0;
    polls = 0;
    while (running) begin
      if (bank_programmed[0] != apb_reset_count) begin
        // poll as a driver would before it programs the bank again
        rng_apb = xorshift(rng_apb);
        repeat (rng_apb[2:0])
          read_core_status(status);
        program_bank(0);
      end else if ((releases || stops) && polls >= 20) begin
        // rounds cycle through banks, clock running or stopped, and places
        if (releases && (!stops || rounds % 2 == 0))
          release_round(rounds % 4 < 2 ? 1 : 0, -1);
        else if (releases)
          release_round((rounds / 2) % 2, (rounds / 4) % PHASES);
        else if (rounds % 3 == 2)
          release_round((rounds / 3) % 2, (rounds / 3) % PHASES);
        else
          stop_round(rounds % PHASES);
        rounds++;
        polls = 0;
      end else begin
        read_core_status(status);
        polls++;
      end

      // idle between polls, mostly none
      rng_apb = xorshift(rng_apb);
      if (rng_apb[1:0] == 2'd0)
        repeat (1 + rng_apb[4:2])
          apb_step();
    end
    if (bank_programmed[0] != apb_reset_count)
      program_bank(0);
  endtask

  // resets

  task automatic drive_core_resets();
    int gap;
    int length;
    int target;
    target = 0;
    while (running) begin
      rng_reset = xorshift(rng_reset);
      gap = rng_reset[1:0] == 2'd0 ? 4 + int'(rng_reset[6:2]) : 30 + int'(rng_reset[16:8]);
      repeat (gap)
        clk_step();
      if (!running)
        break;
      length = 8 + int'(rng_reset[20:17]) % 5;
      wait_phase(target);
      target = (target + 1) % PHASES;
      note_placement(0);
      rst_n <= 1'b0;
      last_core_fall = $realtime;
      if (verbose)
        $display("%0.3f ns: rst_n falls", $realtime);
      status_loop_record::reset_fall = last_core_fall;
      core_reset_count++;
      repeat (length)
        clk_step();
      rst_n <= 1'b1;
      last_core_rise = $realtime;
      if (verbose)
        $display("%0.3f ns: rst_n rises", $realtime);
    end
  endtask

  // The fall is placed anywhere in an apb_clk cycle, so that the core's
  // answer lands on either side of it. Nine steps keep the pin low for at
  // least eight cycles whatever the offsets.
  task automatic drive_apb_resets();
    int gap;
    int length;
    int target;
    target = 0;
    while (running) begin
      rng_reset = xorshift(rng_reset);
      gap = rng_reset[1:0] == 2'd0 ? 1 + int'(rng_reset[4:2]) : 20 + int'(rng_reset[13:6]);
      repeat (gap)
        apb_step();
      if (!running)
        break;
      length = 9 + int'(rng_reset[19:16]) % 6;
      wait_phase(target);
      target = (target + 1) % PHASES;
      note_placement(1);
      apb_rst_n <= 1'b0;
      last_apb_fall = $realtime;
      bank_committed = '{1'b0, 1'b0};
      if (verbose)
        $display("%0.3f ns: apb_rst_n falls", $realtime);
      status_loop_record::reset_fall = last_apb_fall;
      apb_reset_count++;
      repeat (length)
        apb_step();
      rng_reset = xorshift(rng_reset);
      #(real'(rng_reset[11:0] % 4800) / 1000.0);
      apb_rst_n <= 1'b1;
      last_apb_rise = $realtime;
      if (verbose)
        $display("%0.3f ns: apb_rst_n rises", $realtime);
    end
  endtask

  // jobs

  // check tags of a job's estimates
  localparam int CHECK_JOBS = 0;
  localparam int CHECK_STALE = 1;
  localparam int CHECK_UNSEEN = 2;
  string check_names [3] = '{"jobs", "stale release", "APB reset unseen"};

  typedef struct packed {
    logic       empty;
    logic       maybe_empty;
    logic       from_case;
    logic [1:0] check;
    logic [4:0] chunk;
    logic [3:0] tag;
  } job_t;

  job_t jobs_due [$];
  job_t loading_job;
  bit loading = 1'b0;
  bit loading_maybe_empty = 1'b0;
  int beat_index = 0;
  bit beat_failed = 1'b0;
  int core_reset_cycles = 0;
  realtime first_beat_at = NEVER;

  // Offer one job: a small one or an empty one (chunk beyond the carrier)
  // with one to six beats. A core reset drops it.
  task automatic run_job();
    job_t job;
    int beats;
    int resets;
    int done_target;
    bit taken;

    rng_job = xorshift(rng_job);
    job.empty = !small_jobs || rng_job[1:0] != 2'd0;
    job.maybe_empty = 1'b0;
    job.from_case = 1'b0;
    job.check = 2'(CHECK_JOBS);
    job.chunk = job.empty ? 5'd1 + 5'(rng_job[6:2] % 31) : 5'd0;
    job.tag = rng_job[10:7];
    beats = job.empty ? 1 + int'(rng_job[13:11]) % 6 : SMALL_BEATS;
    resets = core_reset_count;
    done_target = jobs_done + 1;

    for (int beat = 0; beat < beats; beat++) begin
      rng_job = xorshift(rng_job);
      if (beat > 0 && rng_job[2:0] == 3'd0) begin
        pilot_valid <= 1'b0;
        repeat (1 + rng_job[4:3])
          clk_step();
      end
      pilot_valid <= 1'b1;
      pilot_data <= '0;
      pilot_last <= beat == beats - 1;
      pilot_chunk <= job.chunk;
      pilot_bank <= job_bank;
      pilot_tag <= job.tag;
      loading_job <= job;
      // A reset may start in the same time step as this job, so its level
      // at the falling edge also drops the job, before the next rising edge.
      taken = 1'b0;
      while (!taken) begin
        @(negedge clk);
        if (rst_n !== 1'b1 || core_reset_count != resets) begin
          pilot_valid <= 1'b0;
          return;
        end
        taken = pilot_ready === 1'b1;
        clk_step();
      end
      if (beat == 0)
        first_beat_at = $realtime - DRIVE_SKEW;
      pilot_valid <= 1'b0;
    end

    while (jobs_done < done_target && core_reset_count == resets)
      clk_step();
  endtask

  task automatic drive_jobs();
    if (restarts || pairs)
      return;
    while (running) begin
      while (rst_n !== 1'b1)
        clk_step();
      run_job();
      rng_job = xorshift(rng_job);
      repeat (rng_job[1:0] == 2'd0 ? int'(rng_job[7:2]) : int'(rng_job[3:2]))
        clk_step();
    end
  endtask

  // case job

  // One job of the reference model's apb_reset case: 96 pilot beats, slot 7,
  // first symbol 2, two symbols, two identities, two rounds
  localparam int CASE_JOB = 1;
  localparam int CASE_FIELDS = 26;
  localparam int CASE_LINES = 2048;
  localparam int F_CHUNK = 1;
  localparam int F_TAG = 2;
  localparam int F_SLOT = 5;
  localparam int F_IN_BEATS = 23;
  localparam int F_OUT_BEATS = 24;

  int case_field [CASE_FIELDS];
  int case_in_base = 0;
  int case_out_base = 0;
  logic [PILOT_BITS+3:0] case_in [CASE_LINES];
  logic [159:0] case_out [CASE_LINES];
  bit case_offering = 1'b0;
  bit case_first_taken = 1'b0;

  task automatic load_case();
    string folder;
    int fd;
    int value;
    int count;
    int job;
    int field;

    folder = LANES == 3 ? "tests/cases/apb_reset" : $sformatf("tests/cases/lanes%0d/apb_reset", LANES);
    fd = $fopen({folder, "/jobs.txt"}, "r");
    if (fd == 0)
      finish_run({"no case file ", folder, "/jobs.txt"});
    count = 0;
    while ($fscanf(fd, "%d", value) == 1) begin
      job = count / CASE_FIELDS;
      field = count % CASE_FIELDS;
      if (job == CASE_JOB)
        case_field[field] = value;
      else if (job < CASE_JOB && field == F_IN_BEATS)
        case_in_base += value;
      else if (job < CASE_JOB && field == F_OUT_BEATS)
        case_out_base += value;
      count++;
    end
    $fclose(fd);
    if (count < (CASE_JOB + 1) * CASE_FIELDS || case_field[F_IN_BEATS] != 96 ||
        case_in_base + case_field[F_IN_BEATS] > CASE_LINES || case_out_base + case_field[F_OUT_BEATS] > CASE_LINES)
      finish_run($sformatf("%s/jobs.txt has no 96-beat job %0d", folder, CASE_JOB));
    $readmemh({folder, "/in.hex"}, case_in);
    $readmemh({folder, "/out.hex"}, case_out);
    if (case_in[case_in_base + case_field[F_IN_BEATS] - 1][PILOT_BITS] !== 1'b1 ||
        case_out[case_out_base + case_field[F_OUT_BEATS] - 1][148] !== 1'b1)
      finish_run($sformatf("%s: in.hex or out.hex does not end job %0d where jobs.txt does", folder, CASE_JOB));
    $display("case job %0d of %s: slot %0d, %0d pilot beats, %0d estimate beats", CASE_JOB, folder,
             case_field[F_SLOT], case_field[F_IN_BEATS], case_field[F_OUT_BEATS]);
  endtask

  // a field register of the case job, its slot moved on by slot_step
  function automatic logic [31:0] case_register(int index, int slot_step);
    case (index)
      0: return {7'd0, 9'(case_field[4]), 7'd0, 9'(case_field[3])};
      1: return {12'd0, 1'(case_field[10]), 1'(case_field[9]), 1'(case_field[8]), 1'(case_field[7]), 4'd0,
                 4'(case_field[6]), 8'(case_field[F_SLOT] + slot_step)};
      2: return {16'(case_field[12]), 16'(case_field[11])};
      3: return {16'(case_field[14]), 16'(case_field[13])};
      4: return {30'd0, 1'(case_field[16]), 1'(case_field[15])};
      5: return {11'd0, 5'(case_field[18]), 16'(case_field[17])};
      6: return {2'd0, 10'(case_field[21]), 10'(case_field[20]), 10'(case_field[19])};
      default: return {16'd0, 16'(case_field[22])};
    endcase
  endfunction

  task automatic write_case_bank(int bank, int slot_step, output logic any_error);
    logic error;
    any_error = 1'b0;
    for (int index = 0; index < FIELD_REGISTERS; index++) begin
      apb_write_reg(bank_address(bank, 12'(4 * index)), case_register(index, slot_step), error);
      any_error |= error;
    end
  endtask

  // Offer the case job on bank 0 with pilot_valid high in every cycle. With
  // the core clock stopped no falling edge comes before the restart, so the
  // handshake is sampled at once.
  task automatic run_case_job(int check);
    job_t job;
    bit taken;
    int index;

    job.empty = 1'b0;
    job.maybe_empty = 1'b0;
    job.from_case = 1'b1;
    job.check = 2'(check);
    job.chunk = 5'(case_field[F_CHUNK]);
    job.tag = 4'(case_field[F_TAG]);
    for (int beat = 0; beat < case_field[F_IN_BEATS]; beat++) begin
      index = case_in_base + beat;
      pilot_valid <= 1'b1;
      pilot_data <= case_in[index][PILOT_BITS-1:0];
      pilot_last <= case_in[index][PILOT_BITS];
      pilot_chunk <= job.chunk;
      pilot_bank <= 1'b0;
      pilot_tag <= job.tag;
      loading_job <= job;
      taken = 1'b0;
      while (!taken) begin
        if (!core_clock_halted)
          @(negedge clk);
        taken = pilot_ready === 1'b1;
        clk_step();
      end
      case_first_taken = 1'b1;
    end
    pilot_valid <= 1'b0;
    pilot_last <= 1'b0;
    case_offering = 1'b0;
  endtask

  // The flags are set before the fork, so that the caller never sees those
  // of the last job
  task automatic start_case_job(int check);
    case_offering = 1'b1;
    case_first_taken = 1'b0;
    fork
      run_case_job(check);
    join_none
  endtask

  task automatic wait_case_job();
    realtime limit;
    limit = $realtime + 20000.0;
    while ((case_offering || loading || jobs_due.size() != 0) && $realtime < limit)
      clk_step();
    if ($realtime >= limit)
      fail("deadlock", $sformatf("case job not done after 20 us: %0d jobs due, at estimate beat %0d", jobs_due.size(),
                                 beat_index));
  endtask

  // restarts

  realtime commit_setup_edge = NEVER;

  task automatic halt_clock();
    wait (clk === 1'b1);
    core_clock_stop = 1'b1;
    wait (core_clock_halted);
    stop_count++;
  endtask

  // Nine steps keep the pin low for nine apb_clk edges
  task automatic pulse_apb_reset();
    apb_rst_n <= 1'b0;
    last_apb_fall = $realtime;
    status_loop_record::reset_fall = last_apb_fall;
    bank_committed = '{1'b0, 1'b0};
    apb_reset_count++;
    repeat (9)
      apb_step();
    apb_rst_n <= 1'b1;
    last_apb_rise = $realtime;
  endtask

  task automatic free_bank(int bank);
    logic [31:0] state;
    logic error;
    read_state(bank, state);
    if (state == STATE_COMMITTED) begin
      bank_committed[bank] = 1'b0;
      apb_write_reg(bank_address(bank, REG_CTRL), 32'd2, error);
      note_release(bank, error);
    end
    if (state != STATE_FREE)
      wait_bank_free(bank);
  endtask

  // Commit bank 0 with bank 1 committed, and stop the core clock after the
  // given number of its rising edges past the COMMIT's last apb_clk edge, or
  // before that edge for none. The next access releases bank 0. Its STATE
  // must read releasing and a SLOT write must be refused while the clock is
  // stopped, and the job offered at the restart copies it as committed or is
  // empty.
  task automatic stale_release_round(int edges);
    logic [31:0] state;
    logic error;
    realtime release_at;
    bit reported;
    int empties;
    string outcome;

    if (!bank_committed[1]) begin
      program_bank(1);
      wait_bank_seen(1);
    end
    free_bank(0);
    write_case_bank(0, 0, error);
    if (error !== 1'b0)
      fail("apb", "a field write to free bank 0 gave apb_slverr");
    rng_apb = xorshift(rng_apb);
    repeat (rng_apb[2:0])
      apb_step();

    // COMMIT, the stop placed against its last edge
    fork
      begin
        @(posedge apb_clk);
        commit_setup_edge = $realtime;
        if (edges == 0) begin
          wait (clk === 1'b1);
        end else begin
          @(posedge apb_clk);
          repeat (edges)
            @(posedge clk);
        end
        core_clock_stop = 1'b1;
      end
    join_none
    bank_read_free[0] = 1'b0;
    apb_write_reg(bank_address(0, REG_CTRL), 32'd1, error);
    bank_committed[0] = error === 1'b0;
    wait (core_clock_halted);
    stop_count++;
    if (error !== 1'b0 || last_access_done > commit_setup_edge + APB_PERIOD + 0.01)
      fail("apb", $sformatf("COMMIT of bank 0 gave apb_slverr %b or waited, so the stop is misplaced", error));

    // RELEASE with the clock stopped
    bank_committed[0] = 1'b0;
    apb_write_reg(bank_address(0, REG_CTRL), 32'd2, error);
    note_release(0, error);
    release_at = last_access_done;
    if (error !== 1'b0)
      fail("apb", "RELEASE of bank 0 gave apb_slverr");

    reported = 1'b0;
    for (int poll = 0; poll < 10; poll++) begin
      read_state(0, state);
      if (state != STATE_RELEASING && !reported) begin
        fail("stale release", $sformatf("bank 0 STATE reads %0d %0.0f apb_clk cycles after RELEASE, with the core clock stopped %0d clk edges after COMMIT; expected releasing",
                                        state, (last_access_done - release_at) / APB_PERIOD, edges));
        reported = 1'b1;
      end
    end
    apb_write_reg(bank_address(0, REG_SLOT), case_register(1, 2), error);
    if (error !== 1'b1)
      fail("stale release", $sformatf("SLOT write to bank 0 %0.0f apb_clk cycles after RELEASE, with the core clock stopped, gave apb_slverr %b; expected 1",
                                      (last_access_done - release_at) / APB_PERIOD, error));

    // restart with the job's first beat on the port
    empties = maybe_empty_jobs;
    start_case_job(CHECK_STALE);
    #(1.0);
    core_clock_stop = 1'b0;
    wait_bank_free(0);
    wait_case_job();
    stale_rounds++;
    outcome = maybe_empty_jobs != empties ? "empty" : "copied";
    $display("stale release round %0d: COMMIT then %0d clk edges, RELEASE at %0.3f ns, clock stopped from %0.3f to %0.3f ns, free at %0.3f ns, job %s",
             stale_rounds, edges, release_at, stop_start, stop_end, bank_free_at[0], outcome);
  endtask

  // Commit bank 0 and stop the core clock with the core idle (job_cycles
  // below 0) or that many edges after a job's first beat. An APB reset and a
  // rewrite of bank 0 without COMMIT follow with the clock stopped. No read
  // may show bank 0 seen after the reset, and a job offered at the restart
  // must be empty or wait for a commit.
  task automatic reset_unseen_round(int job_cycles);
    logic [31:0] state;
    logic [31:0] status;
    logic error;
    realtime restart_at;
    bit reported;
    bit waited;
    int empties;
    string place;
    string outcome;

    free_bank(0);
    write_case_bank(0, 0, error);
    bank_read_free[0] = 1'b0;
    apb_write_reg(bank_address(0, REG_CTRL), 32'd1, error);
    bank_committed[0] = error === 1'b0;
    if (error !== 1'b0)
      fail("apb", "a write or COMMIT of free bank 0 gave apb_slverr");
    wait_bank_seen(0);
    repeat (24)
      clk_step();
    if (pilot_ready !== 1'b1)
      fail("deadlock", "pilot_ready low with bank 0 committed and seen");

    // the stop, idle or in a job's load
    empties = maybe_empty_jobs;
    if (job_cycles >= 0) begin
      start_case_job(CHECK_UNSEEN);
      wait (case_first_taken);
      repeat (job_cycles)
        @(posedge clk);
    end
    halt_clock();

    // APB reset and a rewrite with the clock stopped
    pulse_apb_reset();
    write_case_bank(0, 2, error);
    if (error !== 1'b0)
      fail("apb", "a field write after the APB reset gave apb_slverr");
    read_state(0, state);
    if (state != STATE_FREE)
      fail("APB reset unseen", $sformatf("bank 0 STATE reads %0d after the APB reset; expected free", state));

    // restart, the idle case with the job's first beat on the port
    reported = 1'b0;
    if (job_cycles < 0)
      start_case_job(CHECK_UNSEEN);
    #(1.0);
    core_clock_stop = 1'b0;
    restart_at = $realtime;
    for (int poll = 0; poll < 24; poll++) begin
      read_core_status(status);
      if (status[2] === 1'b1 && !reported) begin
        fail("APB reset unseen", $sformatf("%s read %0.1f apb_clk cycles after the restart, but the APB reset with the core clock stopped freed bank 0",
                                           word_text(status[3:0]), (last_access_done - restart_at) / APB_PERIOD));
        reported = 1'b1;
      end
    end

    // A job that waits is given the case job's own fields
    waited = !case_first_taken;
    if (waited) begin
      apb_write_reg(bank_address(0, REG_SLOT), case_register(1, 0), error);
      bank_read_free[0] = 1'b0;
      apb_write_reg(bank_address(0, REG_CTRL), 32'd1, error);
      bank_committed[0] = error === 1'b0;
      waited_jobs++;
    end
    wait_case_job();
    if (job_cycles < 0 && !waited && maybe_empty_jobs == empties)
      fail("APB reset unseen", "the job taken at the restart was not empty, though the APB reset had freed bank 0");
    unseen_rounds++;
    if (job_cycles < 0)
      place = "idle";
    else
      place = $sformatf("%0d edges into a job", job_cycles);
    if (waited)
      outcome = "waited for COMMIT";
    else if (maybe_empty_jobs != empties)
      outcome = "empty";
    else
      outcome = "copied";
    $display("APB reset round %0d: clock stopped %s from %0.3f to %0.3f ns, job %s", unseen_rounds, place, stop_start,
             stop_end, outcome);
  endtask

  task automatic drive_restarts();
    int job_cycles [4] = '{0, 2, 5, 10};
    load_case();
    for (int edges = 0; edges <= 4; edges++)
      stale_release_round(edges);
    reset_unseen_round(-1);
    foreach (job_cycles[index])
      reset_unseen_round(job_cycles[index]);
    running = 1'b0;
  endtask

  // est_ready with drops and longer stalls
  always @(posedge clk) begin
    #(DRIVE_SKEW);
    rng_est = xorshift(rng_est);
    est_ready <= rng_est[2:0] != 3'd0;
  end

  function automatic string beat_text(logic [159:0] word);
    return $sformatf("last %b error %b chunk %0d tag %0d lane %0d n %0d identity %b comb %b data %0h", word[148],
                     word[149], word[132:128], word[136:133], word[139:137], word[145:140], word[147], word[146],
                     word[127:0]);
  endfunction

  // Beats are compared in the layout of the case files' out.hex
  function automatic void take_beat();
    job_t job;
    logic [159:0] got;
    logic [159:0] expected;
    string kind;

    if (jobs_due.size() == 0) begin
      fail("jobs", $sformatf("estimate beat with no job due: chunk %0d tag %0d last %b", est_chunk, est_tag, est_last));
      return;
    end
    job = jobs_due[0];
    got = {10'd0, est_error, est_last, est_identity, est_comb, est_n, est_lane, est_tag, est_chunk, est_data};

    // A job that starts as its bank is released may be an empty job
    if (job.maybe_empty && beat_index == 0 && est_error === 1'b1 && est_last === 1'b1) begin
      job.empty = 1'b1;
      jobs_due[0] = job;
      maybe_empty_jobs++;
    end
    if (job.empty)
      expected = {10'd0, 1'b1, 1'b1, 1'b0, 1'b0, 6'd0, 3'd0, job.tag, job.chunk, 128'd0};
    else if (job.from_case)
      expected = case_out[case_out_base + beat_index];
    else
      expected = {10'd0, 1'b0, 1'(beat_index == SMALL_ESTIMATES - 1), 1'b0, 1'(beat_index % 2), 6'(beat_index / 2),
                  3'd0, job.tag, job.chunk, 128'd0};
    kind = job.empty ? "empty" : job.from_case ? "case" : "small";
    beats_checked++;

    // report a case job once, at its first wrong beat
    if (got !== expected && !beat_failed) begin
      fail(check_names[job.check], $sformatf("estimate beat %0d of the %s job of chunk %0d tag %0d: got %s; expected %s",
                                             beat_index, kind, job.chunk, job.tag, beat_text(got),
                                             beat_text(expected)));
      beat_failed = job.from_case;
    end
    beat_index++;
    if (est_last === 1'b1 || expected[148]) begin
      void'(jobs_due.pop_front());
      beat_index = 0;
      beat_failed = 1'b0;
      jobs_done++;
      if (job.from_case)
        case_jobs++;
    end
  endfunction

  // Sample the streams on the falling edge. A core reset drops every job in
  // flight, but beats may still leave in its first three cycles.
  // The bench may change pilot_valid while the core clock is stopped, so the
  // pilot handshake before a stop is sampled at the restart instead.
  always @(negedge clk) begin
    if (checks_armed) begin
      if (rst_n === 1'b0) begin
        core_reset_cycles++;
        if (core_reset_cycles > 3 && (pilot_ready !== 1'b0 || est_valid !== 1'b0))
          fail("jobs", $sformatf("pilot_ready %b est_valid %b in cycle %0d of a core reset", pilot_ready, est_valid,
                                 core_reset_cycles));
      end else if (core_reset_cycles > 0) begin
        jobs_lost += jobs_due.size() + int'(loading);
        jobs_due.delete();
        loading = 1'b0;
        beat_index = 0;
        beat_failed = 1'b0;
        core_reset_cycles = 0;
      end

      if (est_valid === 1'b1 && est_ready === 1'b1)
        take_beat();

      if (core_clock_stop)
        wait (!core_clock_stop);
      if (pilot_valid === 1'b1 && pilot_ready === 1'b1) begin
        if (!loading) begin
          loading = 1'b1;
          loading_maybe_empty = !bank_committed[pilot_bank];
          jobs_started++;
        end
        if (pilot_last === 1'b1) begin
          job_t job;
          job = loading_job;
          job.maybe_empty = loading_maybe_empty;
          loading = 1'b0;
          jobs_due.push_back(job);
        end
      end
    end
  end

  // summary

  function automatic string shortfall(string what, int count, int minimum);
    $display("  %-48s %6d (at least %0d)", what, count, minimum);
    return count < minimum ? $sformatf("too few %s (%0d of %0d)", what, count, minimum) : "";
  endfunction

  function automatic void figure(string what, real value);
    $display("  %-48s %9.2f", what, value);
  endfunction

  function automatic string summary();
    string reason;
    string missing;
    string names [PHASES] = '{"no send in flight", "toggle inverted", "toggle in APB stage 1", "load due",
                              "taken level sent back", "taken in core stage 1"};
    string kinds [PLACEMENTS] = '{"core resets", "APB resets", "clock stops"};
    bit used [PLACEMENTS];

    reason = "";
    $display("summary of run %s, seed %0d, model %0d, clk period %0.3f ns", test_name, seed, model, period_ns);
    $display("  mismatches: %0d bench, %0d in flight, %0d of the send rule", errors, status_loop_record::loop_failures,
             status_loop_record::send_failures);
    missing = shortfall("CORE_STATUS reads", reads, min_reads);
    if (missing != "") reason = missing;
    $display("  %-48s %6d", "reads checked for age and freshness", checked_reads);
    $display("  %-48s %6d", "reads that had to return the current word", fresh_required);
    $display("  %-48s %6d", "reads of an older word", stale_reads);
    $display("  %-48s %6d", "reads near or in a core clock stop", stopped_reads);
    $display("  %-48s %6d", "reads in a core reset with apb_slverr", slverr_reads);
    $display("  %-48s %6d", "reads of the cleared word after a reset", cleared_reads);
    $display("  %-48s %6d", "reads of 0 before the APB side's clear", early_cleared_reads);
    figure("largest age read, apb_clk cycles", max_age / APB_PERIOD);
    figure("age limit, apb_clk cycles", age_ns / APB_PERIOD);
    figure("largest stable time of an older word read, cycles", max_stale_stable / APB_PERIOD);
    figure("freshness limit F, apb_clk cycles", fresh_ns / APB_PERIOD);
    $display("  %-48s %6d", "reads checked against the record of sends", sent_word_reads);
    $display("  %-48s %6d", "reads of a word 0 that the core sent", sent_zero_reads);
    missing = shortfall("changes of the word read", read_changes, min_read_changes);
    if (missing != "") reason = missing;
    $display("  %-48s %6d", "changes of core_status", status_loop_record::word_changes);
    $display("  %-48s %6d", "core_status words with READY 1, no BANKb_SEEN", status_loop_record::ready_unseen_words);
    missing = shortfall("jobs done", jobs_done, min_jobs);
    if (missing != "") reason = missing;
    $display("  %-48s %6d", "jobs started", jobs_started);
    $display("  %-48s %6d", "jobs dropped by a core reset", jobs_lost);
    $display("  %-48s %6d", "estimate beats checked", beats_checked);
    $display("  %-48s %6d", "jobs empty as their bank was released", maybe_empty_jobs);

    if (!status_loop_record::history_bound) begin
      reason = "the word history is not bound";
    end else if (status_loop_record::loop_absent) begin
      $display("  release 1.1 sources: no status loop, so the in-flight check and the placement do not apply");
    end else if (!status_loop_record::loop_bound) begin
      reason = "the status loop checker is not bound";
    end else begin
      $display("  %-48s %6d", "sends", status_loop_record::sends);
      missing = shortfall("loads checked against the word sent", status_loop_record::loads, min_loads);
      if (missing != "") reason = missing;
      $display("  %-48s %6d", "toggle levels passed on in a clear", status_loop_record::passes);
      $display("  %-48s %6d", "sends in flight at the core side's clear", status_loop_record::cleared_flights);
      $display("  %-48s %6d", "cleared toggle levels loaded", status_loop_record::cleared_loads);
      missing = shortfall("loads that took a fourth apb_clk edge", status_loop_record::long_rounds, model == 1 ? 10 : 0);
      if (missing != "") reason = missing;
      if (model == 0 && status_loop_record::long_rounds > 0)
        reason = "loads took a fourth apb_clk edge with the model off";
    end
    $display("  %-48s %6d", "clears seen by the APB side", status_loop_record::clears);

    if (core_resets) begin
      missing = shortfall("core resets", core_reset_count, min_core_resets);
      if (missing != "") reason = missing;
      missing = shortfall("reads with apb_slverr in a core reset", slverr_reads, min_core_resets / 8);
      if (missing != "") reason = missing;
    end
    if (apb_resets) begin
      missing = shortfall("APB resets", apb_reset_count, min_apb_resets);
      if (missing != "") reason = missing;
    end
    if ((core_resets || apb_resets) && !status_loop_record::loop_absent) begin
      missing = shortfall("reads of the cleared word after a reset", cleared_reads, (min_core_resets + min_apb_resets) / 4);
      if (missing != "") reason = missing;
    end
    if (stops) begin
      missing = shortfall("core clock stops", stop_count, min_stops);
      if (missing != "") reason = missing;
    end

    // every place of the loop is hit by each kind of placement
    used = '{core_resets, apb_resets, stops};
    if (status_loop_record::loop_bound) begin
      for (int kind = 0; kind < PLACEMENTS; kind++) begin
        if (!used[kind])
          continue;
        for (int phase = 0; phase < PHASES; phase++) begin
          missing = shortfall($sformatf("%s at: %s", kinds[kind], names[phase]), placed[kind][phase], min_per_phase);
          if (missing != "") reason = missing;
        end
      end
    end

    if (releases) begin
      missing = shortfall("releases", release_count, min_releases);
      if (missing != "") reason = missing;
      missing = shortfall("releases with the core clock stopped", stopped_release_count, min_stopped_releases);
      if (missing != "") reason = missing;
      $display("  %-48s %6d", "STATE and CORE_STATUS polls in releases", release_polls);
      $display("  %-48s %6d", "polls with the core clock stopped", stopped_polls);
      missing = shortfall("releases timed with both clocks running", timed_releases, min_timed_releases);
      if (missing != "") reason = missing;
      $display("  %-48s %6d", "releases not timed (clock stopped, reset near)", untimed_releases);
      figure("latest read of releasing after RELEASE, cycles", max_release);
      figure("release limit, apb_clk cycles", RELEASE_LIMIT);
    end
    if (restarts) begin
      missing = shortfall("releases with the clock stopped after COMMIT", stale_rounds, min_stale_rounds);
      if (missing != "") reason = missing;
      missing = shortfall("APB resets with the clock stopped", unseen_rounds, min_unseen_rounds);
      if (missing != "") reason = missing;
      $display("  %-48s %6d", "case jobs checked", case_jobs);
      $display("  %-48s %6d", "case jobs that waited for COMMIT", waited_jobs);
    end
    if (pairs) begin
      $display("  %-48s %6d", "release pairs", pair_total);
      $display("  %-48s %6d", "pairs not timed", pair_untimed);
      $display("  %-48s %6d", "pairs whose intended condition did not hold", pair_missed);
      figure("least lead of a first beat, clk cycles", lead_least);
      figure("most lead of a first beat, clk cycles", lead_most);
      $display("  latest STATE read of releasing / read of free, apb_clk cycles after the bank's RELEASE:");
      for (int first = 0; first < 2; first++)
        for (int flight = 0; flight < 2; flight++) begin
          string condition;
          if (flight)
            condition = "word in flight";
          else
            condition = "no word in flight";
          missing = shortfall($sformatf("pairs, bank %0d first, %s", first, condition), pair_count[first][flight],
                              min_pairs);
          if (missing != "") reason = missing;
          $display("    first bank %5.1f / %5.1f (bound %2d), second bank %5.1f / %5.1f (bound 14)",
                   pair_first_busy[first][flight], pair_first_free[first][flight], (flight || model == 1) ? 10 : 6,
                   pair_second_busy[first][flight], pair_second_free[first][flight]);
        end
    end
    return reason;
  endfunction

  task automatic drive_resets();
    if (core_resets)
      drive_core_resets();
    if (apb_resets)
      drive_apb_resets();
  endtask

  task automatic report_progress();
    while ($realtime < run_ns && running) begin
      #(10000.0);
      $display("%0.1f us: %0d reads, %0d loads, %0d jobs, %0d core and %0d APB resets, %0d stops, %0d releases, %0d mismatches",
               $realtime / 1000.0, reads, status_loop_record::loads, jobs_done, core_reset_count, apb_reset_count,
               stop_count, release_count, errors + status_loop_record::loop_failures);
    end
    running = 1'b0;
  endtask

  // main

  initial begin
    int run_us;
    string reason;
    logic [31:0] status;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("model=%d", model));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", max_errors));
    rng_job = xorshift(32'h1357_9BDF ^ 32'(seed));
    rng_apb = xorshift(32'h2468_ACE1 ^ 32'(seed));
    rng_reset = xorshift(32'h0F1E_2D3C ^ 32'(seed));
    rng_est = xorshift(32'h5A5A_3C3C ^ 32'(seed));
    for (int kind = 0; kind < PLACEMENTS; kind++)
      for (int phase = 0; phase < PHASES; phase++)
        placed[kind][phase] = 0;
    for (int first = 0; first < 2; first++)
      for (int flight = 0; flight < 2; flight++) begin
        pair_count[first][flight] = 0;
        pair_first_busy[first][flight] = 0.0;
        pair_first_free[first][flight] = 0.0;
        pair_second_busy[first][flight] = 0.0;
        pair_second_free[first][flight] = 0.0;
      end

    // set the bounds, one more edge at every loop synchronizer with the model
    // With the model on, the first word after a clear can take 10P + 7p
    // from the clear's end, so 12 cycles are allowed instead of 10.
    if (model == 1) begin
      fresh_ns = 10 * APB_PERIOD;
      age_ns = 9 * APB_PERIOD + 4 * period_ns;
      reset_cycles = 12;
    end else begin
      fresh_ns = 8 * APB_PERIOD;
      age_ns = 7 * APB_PERIOD + 3 * period_ns;
      reset_cycles = 10;
    end

    // settings of each run
    case (test_name)
      "coherence": begin
        run_us = 60;
        min_reads = 3000;
        min_loads = 700;
        min_jobs = 500;
        min_read_changes = 300;
      end
      "core_reset": begin
        run_us = 80;
        core_resets = 1'b1;
        min_reads = 3500;
        min_loads = 1000;
        min_jobs = 300;
        min_read_changes = 500;
        min_core_resets = 200;
        min_per_phase = 5;
      end
      "apb_reset": begin
        run_us = 80;
        small_jobs = 1'b0;
        apb_resets = 1'b1;
        min_reads = 3000;
        min_loads = 2000;
        min_jobs = 300;
        min_read_changes = 300;
        min_apb_resets = 100;
        min_per_phase = 5;
      end
      "release": begin
        run_us = 80;
        small_jobs = 1'b0;
        releases = 1'b1;
        stops = 1'b1;
        min_reads = 4000;
        min_loads = 2000;
        min_jobs = 300;
        min_read_changes = 300;
        min_releases = 60;
        min_stopped_releases = 24;
        min_timed_releases = 24;
        min_stops = 24;
        min_per_phase = 2;
      end
      "restart": begin
        run_us = 60;
        restarts = 1'b1;
        min_reads = 100;
        min_stale_rounds = 5;
        min_unseen_rounds = 5;
      end
      "pair": begin
        run_us = 60;
        pairs = 1'b1;
        min_reads = 400;
        min_loads = 400;
        min_jobs = 40;
        min_read_changes = 100;
        min_pairs = 12;
      end
      "clock_stop": begin
        run_us = 80;
        stops = 1'b1;
        min_reads = 3500;
        min_loads = 700;
        min_jobs = 300;
        min_read_changes = 300;
        min_stops = 80;
        min_per_phase = 5;
      end
      default: begin
        $display("unknown run %s", test_name);
        finish_run("unknown run");
      end
    endcase
    void'($value$plusargs("run_us=%d", run_us));
    run_ns = run_us * 1000.0;
    $display("run %s, clk period %0.3f ns, seed %0d, model %0d, %0d us", test_name, period_ns, seed, model, run_us);
    $display("limits: age %0.1f ns, freshness %0.1f ns, first word %0d apb_clk cycles after a clear", age_ns, fresh_ns,
             reset_cycles);

    // watchdog
    fork
      begin
        #(run_ns + 20000.0);
        fail("deadlock", "watchdog: the run did not wind down");
        finish_run("watchdog");
      end
    join_none

    // reset both domains
    status_loop_record::reset_fall = 0.0;
    repeat (20)
      apb_step();
    clk_step();
    rst_n <= 1'b1;
    last_core_rise = $realtime;
    repeat (2)
      apb_step();
    apb_rst_n <= 1'b1;
    last_apb_rise = $realtime;
    repeat (4)
      apb_step();
    if (!status_loop_record::history_bound)
      finish_run("the word history is not bound, so no read can be checked");
    checks_armed = 1'b1;

    // A join here fails to compile in Verilator 5.046 when the block is
    // split, so the drivers count themselves out instead.
    fork
      begin
        drive_jobs();
        drivers_done++;
      end
      begin
        drive_apb();
        drivers_done++;
      end
      begin
        drive_resets();
        drivers_done++;
      end
      begin
        report_progress();
        drivers_done++;
      end
    join_none
    wait (drivers_done == 4);

    // let the last job leave, then read the settled word
    repeat (200)
      clk_step();
    if (jobs_due.size() != 0)
      fail("jobs", $sformatf("%0d jobs still due at the end", jobs_due.size()));
    repeat (4)
      read_core_status(status);
    if (status[3:0] !== status_loop_record::word_now)
      fail("deadlock", $sformatf("settled read %s, core_status holds %s", word_text(status[3:0]),
                                 word_text(status_loop_record::word_now)));

    reason = summary();
    finish_run(reason);
  end

endmodule
