// Status loop checkers, release 1.2

// Follow every toggle level from its send to the APB side's load or pass-on
module status_loop_checks (
  input logic       clk,
  input logic       apb_clk,
  input logic       apb_in_reset,
  input logic       apb_rst,
  input logic       core_in_reset,
  input logic [3:0] core_status,
  input logic       status_toggle,
  input logic [3:0] status_held,
  input logic       status_refreshed,
  input logic       status_refresh_seen,
  input logic       taken_stage,
  input logic       status_taken_seen,
  input logic       toggle_stage,
  input logic       status_toggle_seen,
  input logic       status_taken
);

  realtime    core_edge = 0.0;
  bit         core_clearing = 1'b0;
  logic       toggle_last = 1'b0;
  logic [3:0] held_last = '0;
  logic       refreshed_last = 1'b0;
  bit         in_flight = 1'b0;
  bit         cleared_flight = 1'b0;
  bit         level_from_clear = 1'b0;
  logic       cleared_level = 1'b0;
  logic       flight_level = 1'b0;
  logic [3:0] flight_word = '0;
  realtime    flight_time = 0.0;
  int         flight_edges = 0;
  int         apb_edges = 0;

  task automatic loop_fail(string message);
    status_loop_record::loop_failures++;
    if (status_loop_record::loop_failures <= 10)
      $display("MISMATCH at %0.3f ns: in-flight: %s", $realtime, message);
  endtask

  // A send carries a changed word or answers a refresh, never the held word again
  task automatic send_fail(string message);
    status_loop_record::send_failures++;
    if (status_loop_record::send_failures <= 10)
      $display("MISMATCH at %0.3f ns: send rule: %s", $realtime, message);
  endtask

  function automatic int phase_now();
    if (status_toggle != toggle_stage && status_toggle_seen == status_taken)
      return 1;
    if (toggle_stage == status_toggle && status_toggle_seen != status_toggle)
      return 2;
    if (status_toggle_seen == status_toggle && status_taken != status_toggle)
      return 3;
    if (status_taken == status_toggle && taken_stage != status_toggle)
      return 4;
    if (taken_stage == status_toggle && status_taken_seen != status_toggle)
      return 5;
    return 0;
  endfunction

  initial begin
    status_loop_record::loop_bound = 1'b1;
    toggle_last = status_toggle;
    held_last = status_held;
    refreshed_last = status_refreshed;
  end

  // The core side is sampled at the falling edge, after the rising edge that
  // changed it. The clock generator always completes that falling edge before
  // it stops, so a send is seen here before the APB side can take it.
  always @(posedge clk) begin
    core_edge = $realtime;
    core_clearing = apb_in_reset;
  end

  always @(negedge clk) begin
    if (status_toggle !== toggle_last || status_held !== held_last) begin
      if (core_clearing) begin
        if (status_toggle !== toggle_last)
          level_from_clear = 1'b1;
        if (in_flight) begin
          status_loop_record::cleared_flights++;
          cleared_flight = 1'b1;
          cleared_level = flight_level;
        end
        in_flight = 1'b0;
      end else if (status_toggle !== toggle_last) begin
        if (in_flight)
          loop_fail($sformatf("send at %0.3f ns before the APB side took toggle level %b sent at %0.3f ns",
                              core_edge, flight_level, flight_time));
        if (status_held === held_last && status_refreshed === refreshed_last)
          send_fail($sformatf("send at %0.3f ns of %h, the word already held, with no refresh to answer", core_edge,
                              status_held));
        status_loop_record::note_send(core_edge, status_held);
        level_from_clear = 1'b0;
        in_flight = 1'b1;
        flight_level = status_toggle;
        flight_word = status_held;
        flight_time = core_edge;
        flight_edges = apb_edges;
      end else if (in_flight) begin
        loop_fail($sformatf("status_held changed from %h to %h at %0.3f ns with toggle level %b, sent at %0.3f ns, not yet taken",
                            held_last, status_held, core_edge, flight_level, flight_time));
      end else begin
        loop_fail($sformatf("status_held changed from %h to %h at %0.3f ns without a send", held_last, status_held,
                            core_edge));
      end
    end
    toggle_last = status_toggle;
    held_last = status_held;
    refreshed_last = status_refreshed;
    status_loop_record::loop_phase = phase_now();
  end

  always @(posedge status_toggle, negedge status_toggle, posedge toggle_stage, negedge toggle_stage,
           posedge status_toggle_seen, negedge status_toggle_seen, posedge status_taken, negedge status_taken,
           posedge taken_stage, negedge taken_stage, posedge status_taken_seen, negedge status_taken_seen)
    status_loop_record::loop_phase = phase_now();

  // Values read here are those before the edge, as the APB side's registers
  // see them.
  always @(posedge apb_clk) begin
    bit clear;
    apb_edges++;
    clear = apb_rst || core_in_reset;
    if (status_toggle_seen !== status_taken) begin
      if (in_flight && status_toggle_seen === flight_level) begin
        in_flight = 1'b0;
        if (clear) begin
          status_loop_record::passes++;
        end else begin
          status_loop_record::note_load($realtime, status_held);
          if (status_held !== flight_word)
            loop_fail($sformatf("loaded %h for toggle level %b, but the send at %0.3f ns held %h", status_held,
                                flight_level, flight_time, flight_word));
          if (apb_edges - flight_edges > 3)
            status_loop_record::long_rounds++;
        end
      end else if (!clear) begin
        // A level that the core side's clear made or overtook is loaded only
        // as the cleared word, and only before the APB side's own clear. With
        // the core clock stopped through an APB reset, the core's clear comes
        // after the APB side's, and the level that it made is loaded then.
        status_loop_record::cleared_loads++;
        status_loop_record::note_load($realtime, status_held);
        if (status_held !== 4'd0 || !(apb_in_reset || level_from_clear))
          loop_fail($sformatf("loaded %h for toggle level %b, which no send is waiting on, with the core side %s",
                              status_held, status_toggle_seen, apb_in_reset ? "in its clear" : "out of its clear"));
      end
    end
    if (clear)
      cleared_flight = 1'b0;
  end

endmodule

bind seq_ctrl status_word_history u_status_word_history (
  .clk         (clk),
  .core_status (core_status)
);

bind apb_regs status_clear_watch u_status_clear_watch (
  .apb_clk       (apb_clk),
  .apb_rst       (apb_rst),
  .core_in_reset (core_in_reset)
);

bind eldfell_ce status_loop_checks u_status_loop_checks (
  .clk                 (clk),
  .apb_clk             (apb_clk),
  .apb_in_reset        (apb_in_reset),
  .apb_rst             (apb_rst),
  .core_in_reset       (core_in_reset),
  .core_status         (u_seq_ctrl.core_status),
  .status_toggle       (status_toggle),
  .status_held         (status_held),
  .status_refreshed    (u_seq_ctrl.status_refreshed),
  .status_refresh_seen (u_seq_ctrl.status_refresh_seen),
  .taken_stage         (u_seq_ctrl.u_status_taken_sync.stage1),
  .status_taken_seen   (u_seq_ctrl.status_taken_seen),
  .toggle_stage        (u_apb_regs.u_status_toggle_sync.stage1),
  .status_toggle_seen  (u_apb_regs.status_toggle_seen),
  .status_taken        (status_taken)
);
