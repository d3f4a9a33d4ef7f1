// apb_regs unit testbench

module apb_regs_tb;

  import eldfell_pkg::*;

  parameter int LANES = 4;
  parameter int RANDOM_TRANSFERS = 4000;

  localparam logic [11:0] CARRIER     = 12'h000;
  localparam logic [11:0] SLOT        = 12'h004;
  localparam logic [11:0] NID0        = 12'h008;
  localparam logic [11:0] NID1        = 12'h00C;
  localparam logic [11:0] SCID        = 12'h010;
  localparam logic [11:0] MASK        = 12'h014;
  localparam logic [11:0] COEF        = 12'h018;
  localparam logic [11:0] THRESHOLD   = 12'h01C;
  localparam logic [11:0] CTRL        = 12'h020;
  localparam logic [11:0] STATUS      = 12'h080;
  localparam logic [11:0] CORE_STATUS = 12'h084;
  localparam logic [11:0] PARAMS      = 12'h088;

  localparam logic [31:0] FREE       = 32'd0;
  localparam logic [31:0] COMMITTED  = 32'd1;
  localparam logic [31:0] RELEASING  = 32'd2;
  localparam logic [31:0] LANE_FIELD = ((32'd1 << LANES) - 32'd1) << 16;

  localparam int RELEASE_CYCLES = 6;
  localparam int RELEASE_LIMIT  = 12;

  logic                apb_clk = 1'b0;
  logic                apb_rst = 1'b1;
  logic                core_in_reset = 1'b0;
  logic                scan_en = 1'b0;
  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [11:0]         apb_addr = '0;
  logic [31:0]         apb_wdata = '0;
  logic [31:0]         apb_rdata;
  logic                apb_ready;
  logic                apb_slverr;
  bank_cfg_t [1:0]     bank_cfg;
  logic [1:0]          bank_commit;
  logic                status_toggle = 1'b0;
  logic [3:0]          status_held = '0;
  logic                status_echo = 1'b0;
  logic                status_taken;
  logic                status_refresh;

  int passes = 0;
  int failures = 0;
  bit model_on = 1'b0;
  int transfers_done = 0;
  int commits_done = 0;
  int releases_done = 0;
  int releases_held = 0;
  int refusals_done = 0;
  int sends_done = 0;
  int releases_answered = 0;
  int releases_in_reset = 0;
  int release_longest = 0;
  int clock_stops = 0;

  always #2.5 apb_clk = ~apb_clk;

  apb_regs #(.LANES(LANES)) dut (
    .apb_clk        (apb_clk),
    .apb_rst        (apb_rst),
    .core_in_reset  (core_in_reset),
    .scan_en        (scan_en),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .bank_cfg       (bank_cfg),
    .bank_commit    (bank_commit),
    .status_toggle  (status_toggle),
    .status_held    (status_held),
    .status_echo    (status_echo),
    .status_taken   (status_taken),
    .status_refresh (status_refresh)
  );

  // check helper
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $error("apb_regs_tb: %0t: %s", $realtime, what);
    end
  endtask

  // Core side of the status loop
  // The model has the core's registers on a clock of its own (0.889 ns, with
  // a random phase), which a test can stop while the clock is low. The bank
  // levels and the refresh each take four edges to reach the send logic, as
  // in the core, so an answer shows the banks as sampled with the refresh.

  logic       core_clk = 1'b0;
  bit         core_clock_run = 1'b1;
  bit         core_churn = 1'b0;
  logic       core_busy = 1'b0;
  logic       core_ready = 1'b0;
  logic [1:0] core_hold_seen = '0;
  logic [1:0] core_apb_reset = 2'b11;
  logic       core_apb_in_reset;
  logic [1:0] core_commit_stage = '0;
  logic [1:0] core_commit_seen = '0;
  logic [1:0] core_commit_late = '0;
  logic [3:0] core_word = '0;
  logic [1:0] core_taken_sync = '0;
  logic [1:0] core_refresh_sync = '0;
  logic [1:0] core_refresh_late = '0;
  logic       core_send;

  // every toggle change, for the release rules
  typedef struct {
    realtime    sent;
    logic [3:0] word;
    logic       echo;
    int         edges;
    realtime    loaded;
  } send_t;

  send_t loop_sends [$];

  function automatic void log_send(input logic [3:0] word, input logic echo);
    send_t entry;
    entry.sent   = $realtime;
    entry.word   = word;
    entry.echo   = echo;
    entry.edges  = 0;
    entry.loaded = 0.0;
    loop_sends.push_back(entry);
  endfunction

  initial begin
    #($urandom_range(888) * 0.001);
    forever begin
      if (core_clock_run)
        core_clk = 1'b1;
      #0.444;
      core_clk = 1'b0;
      #0.445;
    end
  end

  // The core's view of the APB reset sets at the pin, without a clock edge.
  always @(posedge core_clk or posedge apb_rst) begin
    if (apb_rst)
      core_apb_reset <= 2'b11;
    else
      core_apb_reset <= {core_apb_reset[0], 1'b0};
  end

  assign core_apb_in_reset = core_apb_reset[1];

  // form the word
  always @(posedge core_clk) begin
    core_commit_stage <= bank_commit;
    core_commit_seen  <= core_commit_stage;
    core_commit_late  <= core_commit_seen & ~{2{core_apb_in_reset}};
    core_word         <= core_in_reset ? 4'b0000
                                       : {core_commit_late | core_hold_seen, core_ready, core_busy};
    if (core_churn && $urandom_range(63) == 0)
      {core_ready, core_busy} <= 2'($urandom);
  end

  // send the word
  assign core_send = (core_taken_sync[1] == status_toggle) &&
                     ((core_word != status_held) || (core_refresh_late[1] != status_echo));

  always @(posedge core_clk) begin
    core_taken_sync   <= {core_taken_sync[0], status_taken};
    core_refresh_sync <= {core_refresh_sync[0], status_refresh};
    if (core_apb_in_reset) begin
      if (status_toggle)
        log_send(4'b0000, 1'b0);
      core_refresh_late <= '0;
      status_toggle     <= 1'b0;
      status_held       <= '0;
      status_echo       <= 1'b0;
    end else begin
      core_refresh_late <= {core_refresh_late[0], core_refresh_sync[1]};
      if (core_send) begin
        log_send(core_word, core_refresh_late[1]);
        status_toggle <= ~status_toggle;
        status_held   <= core_word;
        status_echo   <= core_refresh_late[1];
        sends_done++;
      end
    end
  end

  task automatic stop_core_clock();
    core_clock_run = 1'b0;
    clock_stops++;
  endtask

  task automatic start_core_clock();
    core_clock_run = 1'b1;
  endtask

  // Reference model
  // It follows every completed transfer and every edge, and compares the
  // response, the bank outputs, the loop outputs and apb_ready in every cycle.
  // The APB side of the status loop follows the register table of the
  // specification's status loop.

  function automatic logic [31:0] field_mask(input int offset);
    case (offset)
      0:       return 32'h01FF_01FF;
      1:       return 32'h000F_0FFF;
      2, 3:    return 32'hFFFF_FFFF;
      4:       return 32'h0000_0003;
      5:       return 32'h0000_FFFF | LANE_FIELD;
      6:       return 32'h3FFF_FFFF;
      7:       return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  logic [31:0] model_field [2][8];
  logic        model_committed [2];
  logic        model_releasing [2];
  int          model_count [2];
  logic        model_waiting [2] = '{1'b0, 1'b0};
  logic        model_asked [2] = '{1'b0, 1'b0};
  logic        model_step_level [2] = '{1'b0, 1'b0};
  logic        model_heard [2] = '{1'b0, 1'b0};

  // the synchronizer and taken level have no reset
  logic        model_toggle_stage = 1'bx;
  logic        model_toggle_seen = 1'bx;
  logic        model_taken = 1'bx;
  logic        model_cleared = 1'b1;
  logic        model_loaded = 1'b0;
  logic [3:0]  model_word = '0;
  logic        model_answered = 1'b0;
  logic        model_refresh = 1'b0;
  logic        model_wanted = 1'b0;

  function automatic bank_cfg_t model_cfg(input int bank);
    bank_cfg_t cfg;
    cfg                = '0;
    cfg.prbs           = model_field[bank][0][8:0];
    cfg.crb0           = model_field[bank][0][24:16];
    cfg.slot           = model_field[bank][1][7:0];
    cfg.first_symbol   = model_field[bank][1][11:8];
    cfg.two_symbols    = model_field[bank][1][16];
    cfg.two_identities = model_field[bank][1][17];
    cfg.low_papr       = model_field[bank][1][18];
    cfg.two_rounds     = model_field[bank][1][19];
    cfg.nid0_scid0     = model_field[bank][2][15:0];
    cfg.nid0_scid1     = model_field[bank][2][31:16];
    cfg.nid1_scid0     = model_field[bank][3][15:0];
    cfg.nid1_scid1     = model_field[bank][3][31:16];
    cfg.nscid          = model_field[bank][4][1:0];
    cfg.layer_mask     = model_field[bank][5][15:0];
    cfg.lane_mask      = model_field[bank][5][20:16];
    cfg.coef0          = model_field[bank][6][9:0];
    cfg.coef1          = model_field[bank][6][19:10];
    cfg.coef2          = model_field[bank][6][29:20];
    cfg.threshold      = model_field[bank][7][15:0];
    return cfg;
  endfunction

  function automatic void model_reset();
    for (int bank = 0; bank < 2; bank++) begin
      for (int offset = 0; offset < 8; offset++)
        model_field[bank][offset] = '0;
      model_committed[bank] = 1'b0;
      model_releasing[bank] = 1'b0;
      model_count[bank]     = 0;
      model_waiting[bank]   = 1'b0;
      model_asked[bank]     = 1'b0;
      model_heard[bank]     = 1'b0;
    end
  endfunction

  // expected response of the transfer now in its access phase
  task automatic model_response(output logic [31:0] rdata, output logic error,
                                output int bank, output int offset);
    logic [9:0] word;
    word   = apb_addr[11:2];
    bank   = -1;
    offset = -1;
    rdata  = '0;
    error  = 1'b1;
    if (word[9:5] == 0 && word[3:0] <= 8) begin
      bank   = word[4];
      offset = word[3:0];
      error  = 1'b0;
      if (offset == 8) begin
        rdata = {30'd0, model_releasing[bank], model_committed[bank]};
        if (apb_write && apb_wdata != 0 &&
            !(apb_wdata == 1 && !model_committed[bank] && !model_releasing[bank]) &&
            !(apb_wdata == 2 && model_committed[bank]))
          error = 1'b1;
      end else begin
        rdata = model_field[bank][offset];
        if (apb_write && (model_committed[bank] || model_releasing[bank]))
          error = 1'b1;
      end
    end else if (word == 10'h020) begin
      error = 1'b0;
      rdata = {31'd0, core_in_reset};
    end else if (word == 10'h021) begin
      error = !apb_write && core_in_reset;
      rdata = error ? 32'd0 : {28'd0, model_word};
    end else if (word == 10'h022) begin
      error = 1'b0;
      rdata = LANES;
    end
    if (error)
      rdata = '0;
  endtask

  // Release rules
  // Checked in every cycle on the bank's releasing flag against the core's
  // sends. A send arrives at the third apb_clk edge after its toggle change
  // and is loaded there unless a clear came at or after that edge. The step
  // made for a release is the first one at or after its RELEASE edge, and
  // its answer is the first arrival that echoes the level of that step. A
  // release must end exactly when it has lasted six cycles and either
  // core_in_reset is 1, or its answer has arrived and the loaded word shows
  // the bank unseen. An answer that arrives in a clear is not loaded, so the
  // first word loaded after the clear decides.

  typedef enum {END_NONE, END_ANSWER, END_CORE_RESET, END_APB_RESET} end_t;

  realtime edge_previous = 0.0;
  realtime clear_time = 0.0;
  logic    refresh_previous = 1'b0;
  int      edge_count = 0;
  int      disturbed_edge = 0;
  logic    rule_releasing [2] = '{1'b0, 1'b0};
  bit      rule_predicted [2] = '{1'b0, 1'b0};
  logic    rule_expect [2];
  end_t    rule_reason [2];
  int      rule_edges [2] = '{0, 0};
  int      rule_start_edge [2] = '{0, 0};
  bit      rule_stepped [2] = '{1'b0, 1'b0};
  logic    rule_level [2] = '{1'b0, 1'b0};
  bit      rule_heard [2] = '{1'b0, 1'b0};
  int      release_length [2] = '{0, 0};

  function automatic bit loaded_word(output logic [3:0] word);
    word = '0;
    for (int i = loop_sends.size() - 1; i >= 0; i--) begin
      if (loop_sends[i].edges == 3) begin
        if (loop_sends[i].loaded <= clear_time)
          return 1'b0;
        word = loop_sends[i].word;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic release_rules();
    logic       releasing_now [2];
    logic [3:0] word;
    bit         loaded;
    bit         stepped;
    bit         answered;

    releasing_now[0] = dut.g_bank[0].releasing;
    releasing_now[1] = dut.g_bank[1].releasing;
    edge_count++;
    stepped = status_refresh !== refresh_previous;
    loaded  = loaded_word(word);

    // the model's CORE_STATUS word against the sends
    if (model_on)
      check(model_word === (loaded ? word : 4'b0000),
            $sformatf("model word %h, sends give %h", model_word, loaded ? word : 4'b0000));

    for (int b = 0; b < 2; b++) begin
      // judge the last prediction
      if (model_on && rule_predicted[b]) begin
        if (rule_expect[b] === 1'b1)
          check(releasing_now[b] === 1'b1,
                rule_edges[b] < RELEASE_CYCLES
                  ? $sformatf("bank %0d release ended after %0d cycles", b, rule_edges[b])
                  : $sformatf("bank %0d release ended before its answer arrived and a loaded word showed BANK%0d_SEEN 0",
                              b, b));
        else
          check(releasing_now[b] === 1'b0,
                rule_reason[b] == END_APB_RESET
                  ? $sformatf("bank %0d release survived an APB reset", b)
                  : $sformatf("bank %0d release still on after %0d cycles with %s", b, rule_edges[b],
                              rule_reason[b] == END_CORE_RESET ? "the core in reset"
                                                              : "its refresh answered"));
        if (rule_expect[b] === 1'b0 && releasing_now[b] === 1'b0) begin
          if (rule_reason[b] == END_ANSWER) begin
            releases_answered++;
            if (rule_start_edge[b] - disturbed_edge > 15) begin
              if (rule_edges[b] > release_longest)
                release_longest = rule_edges[b];
              check(rule_edges[b] <= RELEASE_LIMIT,
                    $sformatf("bank %0d release with both clocks running took %0d cycles", b, rule_edges[b]));
            end
          end else if (rule_reason[b] == END_CORE_RESET) begin
            releases_in_reset++;
          end
        end
      end
      rule_predicted[b] = 1'b0;

      // count the release
      if (releasing_now[b] === 1'b1 && rule_releasing[b] !== 1'b1) begin
        rule_start_edge[b] = edge_count - 1;
        rule_edges[b]      = 0;
        rule_stepped[b]    = 1'b0;
        rule_heard[b]      = 1'b0;
      end
      if (releasing_now[b] === 1'b1)
        rule_edges[b]++;
      else if (rule_releasing[b] === 1'b1)
        release_length[b] = rule_edges[b];
      rule_releasing[b] = releasing_now[b];

      // take the first step at or after the RELEASE edge
      if (releasing_now[b] === 1'b1 && !rule_stepped[b] && stepped) begin
        rule_stepped[b] = 1'b1;
        rule_level[b]   = status_refresh;
      end

      // predict this edge
      if (model_on && releasing_now[b] === 1'b1) begin
        rule_predicted[b] = 1'b1;
        answered = rule_heard[b] && loaded && word[2 + b] === 1'b0;
        if (apb_rst)
          rule_reason[b] = END_APB_RESET;
        else if (rule_edges[b] < RELEASE_CYCLES)
          rule_reason[b] = END_NONE;
        else if (core_in_reset)
          rule_reason[b] = END_CORE_RESET;
        else if (answered)
          rule_reason[b] = END_ANSWER;
        else
          rule_reason[b] = END_NONE;
        rule_expect[b] = rule_reason[b] == END_NONE;
      end
    end

    // count this edge into the sends, and mark each release's answer
    foreach (loop_sends[i]) begin
      if (loop_sends[i].edges < 3 && loop_sends[i].sent < $realtime) begin
        loop_sends[i].edges++;
        if (loop_sends[i].edges == 3) begin
          loop_sends[i].loaded = $realtime;
          for (int b = 0; b < 2; b++)
            if (releasing_now[b] === 1'b1 && rule_stepped[b] && loop_sends[i].echo === rule_level[b])
              rule_heard[b] = 1'b1;
        end
      end
    end
    while (loop_sends.size() > 1 && loop_sends[1].edges == 3)
      void'(loop_sends.pop_front());

    if (apb_rst || core_in_reset)
      clear_time = $realtime;
    if (apb_rst || core_in_reset || !core_clock_run || core_hold_seen != 2'b00)
      disturbed_edge = edge_count;
    refresh_previous = status_refresh;
    edge_previous    = $realtime;
  endtask

  always @(posedge apb_clk) begin
    logic [31:0] expected_rdata;
    logic        expected_error;
    int          bank;
    int          offset;
    logic        release_now [2];
    logic        seen [2];
    logic        clear;
    logic        arrival;
    logic        open;
    logic        want;
    logic        step;

    release_rules();

    // loop state before this edge
    clear   = apb_rst | core_in_reset;
    arrival = model_toggle_seen != model_taken;
    open    = model_refresh != model_answered;
    release_now = '{1'b0, 1'b0};

    if (model_on) begin
      check(apb_ready === !apb_rst, "apb_ready is not the inverse of apb_rst");
      check(status_taken === model_taken,
            $sformatf("status_taken = %b, model %b", status_taken, model_taken));
      check(status_refresh === model_refresh,
            $sformatf("status_refresh = %b, model %b", status_refresh, model_refresh));
      for (int b = 0; b < 2; b++) begin
        check(bank_commit[b] === model_committed[b],
              $sformatf("bank_commit[%0d] = %b, model %b", b, bank_commit[b], model_committed[b]));
        check(bank_cfg[b] === model_cfg(b),
              $sformatf("bank_cfg[%0d] = %h, model %h", b, bank_cfg[b], model_cfg(b)));
      end

      // judge and apply a completed transfer
      if (apb_sel && apb_enable && !apb_rst) begin
        model_response(expected_rdata, expected_error, bank, offset);
        transfers_done++;
        check(apb_slverr === expected_error,
              $sformatf("%s 0x%03h data 0x%08h: slverr %b, model %b", apb_write ? "write" : "read",
                        apb_addr, apb_wdata, apb_slverr, expected_error));
        if (!apb_write)
          check(apb_rdata === expected_rdata,
                $sformatf("read 0x%03h: 0x%08h, model 0x%08h", apb_addr, apb_rdata, expected_rdata));
        if (expected_error)
          refusals_done++;
        if (apb_write && !expected_error && bank >= 0) begin
          if (offset < 8) begin
            model_field[bank][offset] = apb_wdata & field_mask(offset);
          end else if (apb_wdata == 1) begin
            model_committed[bank] = 1'b1;
            commits_done++;
          end else if (apb_wdata == 2) begin
            model_committed[bank] = 1'b0;
            model_releasing[bank] = 1'b1;
            model_count[bank]     = 0;
            release_now[bank]     = 1'b1;
          end
        end
      end else begin
        check(apb_slverr === 1'b0, "apb_slverr high outside a completing access");
      end
    end

    // refresh step, wanted after a clear and by every RELEASE
    want = model_wanted | (model_cleared & !clear) | release_now[0] | release_now[1] |
           model_waiting[0] | model_waiting[1];
    step = want && !open && !clear;

    // Releases advance on the word loaded before this edge. A release takes
    // its answer from the first arrival that echoes the level of its own
    // step, loaded or not, so a later step of the other bank cannot hold it.
    for (int b = 0; b < 2; b++) begin
      seen[b] = model_heard[b] && model_loaded && !model_word[2 + b];
      if (model_on && release_now[b]) begin
        model_waiting[b]    = !step;
        model_asked[b]      = step;
        model_step_level[b] = !model_refresh;
        model_heard[b]      = 1'b0;
      end else if (model_on && model_releasing[b]) begin
        if (model_waiting[b] && step) begin
          model_waiting[b]    = 1'b0;
          model_asked[b]      = 1'b1;
          model_step_level[b] = !model_refresh;
        end
        if (model_asked[b] && arrival && status_echo === model_step_level[b])
          model_heard[b] = 1'b1;
        if (model_count[b] >= RELEASE_CYCLES - 1) begin
          if (core_in_reset || seen[b]) begin
            model_releasing[b] = 1'b0;
            model_waiting[b]   = 1'b0;
            model_asked[b]     = 1'b0;
            model_heard[b]     = 1'b0;
            releases_done++;
          end else begin
            releases_held++;
          end
        end else begin
          model_count[b]++;
        end
      end
    end

    // APB side of the loop
    if (clear) begin
      model_loaded = 1'b0;
      model_word   = '0;
    end else if (arrival) begin
      model_loaded = 1'b1;
      model_word   = status_held;
    end
    if (apb_rst) begin
      model_answered = 1'b0;
      model_refresh  = 1'b0;
      model_wanted   = 1'b0;
    end else begin
      if (arrival)
        model_answered = status_echo;
      if (step)
        model_refresh = !model_refresh;
      model_wanted = (model_wanted | (model_cleared & !clear)) & !step;
    end
    model_cleared      = clear;
    model_taken        = model_toggle_seen;
    model_toggle_seen  = model_toggle_stage;
    model_toggle_stage = status_toggle;

    if (apb_rst) begin
      model_reset();
      model_on = 1'b1;
    end
  end

  // APB transfer
  // Called just after a rising edge, it drives the setup phase, waits in the
  // access phase for apb_ready, and returns just after the completing edge.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic slverr, output int waits);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= addr;
    apb_wdata  <= wdata;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > 1000) begin
        check(1'b0, "transfer never completed");
        break;
      end
    end
    rdata  = apb_rdata;
    slverr = apb_slverr;
    @(posedge apb_clk);
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit refused);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    transfer(1'b1, addr, data, rdata, slverr, waits);
    check(slverr === refused, $sformatf("write 0x%03h data 0x%08h: slverr %b, expected %b",
                                        addr, data, slverr, refused));
    check(waits == 0, $sformatf("write 0x%03h took %0d wait states", addr, waits));
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] expected, input bit refused);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    transfer(1'b0, addr, '0, rdata, slverr, waits);
    check(slverr === refused, $sformatf("read 0x%03h: slverr %b, expected %b", addr, slverr, refused));
    check(rdata === expected, $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", addr, rdata, expected));
    check(waits == 0, $sformatf("read 0x%03h took %0d wait states", addr, waits));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  function automatic logic [11:0] bank_addr(input int bank, input logic [11:0] offset);
    return 12'(bank * 'h40) + offset;
  endfunction

  // Directed tests
  task automatic test_reset_values();
    $display("apb_regs_tb: reset values");
    for (int bank = 0; bank < 2; bank++)
      for (int offset = 0; offset <= 'h20; offset += 4)
        read_reg(bank_addr(bank, 12'(offset)), 32'd0, 1'b0);
    read_reg(STATUS, 32'd0, 1'b0);
    read_reg(CORE_STATUS, 32'd0, 1'b0);
    read_reg(PARAMS, LANES, 1'b0);
    check(bank_commit === 2'b00, "bank_commit after reset");
    check(bank_cfg === '0, "bank_cfg after reset");
  endtask

  task automatic test_register_map();
    logic [31:0] data;
    $display("apb_regs_tb: register map and reserved bits");
    for (int bank = 0; bank < 2; bank++) begin
      for (int offset = 0; offset < 8; offset++) begin
        write_reg(bank_addr(bank, 12'(offset * 4)), 32'hFFFF_FFFF, 1'b0);
        read_reg(bank_addr(bank, 12'(offset * 4)), field_mask(offset), 1'b0);
        data = $urandom;
        // address bits 1:0 are ignored
        write_reg(bank_addr(bank, 12'(offset * 4)) | 12'h003, data, 1'b0);
        read_reg(bank_addr(bank, 12'(offset * 4)) | 12'h002, data & field_mask(offset), 1'b0);
      end
    end

    // place every field in bank_cfg
    write_reg(CARRIER, 32'h0089_0113, 1'b0);
    write_reg(SLOT, 32'h000A_0C13, 1'b0);
    write_reg(NID0, 32'h1234_ABCD, 1'b0);
    write_reg(NID1, 32'h5678_0FED, 1'b0);
    write_reg(SCID, 32'h0000_0002, 1'b0);
    write_reg(MASK, 32'h0005_F00F, 1'b0);
    write_reg(COEF, {2'b00, 10'h2AB, 10'h155, 10'h100}, 1'b0);
    write_reg(THRESHOLD, 32'h0000_8001, 1'b0);
    idle(1);
    check(bank_cfg[0].prbs == 9'h113 && bank_cfg[0].crb0 == 9'h089, "CARRIER fields");
    check(bank_cfg[0].slot == 8'h13 && bank_cfg[0].first_symbol == 4'hC, "SLOT number fields");
    check({bank_cfg[0].two_rounds, bank_cfg[0].low_papr, bank_cfg[0].two_identities,
           bank_cfg[0].two_symbols} == 4'b1010, "SLOT flag fields");
    check(bank_cfg[0].nid0_scid0 == 16'hABCD && bank_cfg[0].nid0_scid1 == 16'h1234, "NID0 fields");
    check(bank_cfg[0].nid1_scid0 == 16'h0FED && bank_cfg[0].nid1_scid1 == 16'h5678, "NID1 fields");
    check(bank_cfg[0].nscid == 2'b10, "SCID field");
    check(bank_cfg[0].layer_mask == 16'hF00F, "LAYER_MASK field");
    check(bank_cfg[0].lane_mask == 5'h05, "LANE_MASK field");
    check(bank_cfg[0].coef0 == 10'h100 && bank_cfg[0].coef1 == 10'h155 && bank_cfg[0].coef2 == 10'h2AB,
          "COEF fields");
    check(bank_cfg[0].threshold == 16'h8001, "THRESHOLD field");

    // lane mask above LANES
    write_reg(bank_addr(1, MASK), 32'h001F_0000, 1'b0);
    read_reg(bank_addr(1, MASK), LANE_FIELD, 1'b0);
    idle(1);
    check(bank_cfg[1].lane_mask == 5'((1 << LANES) - 1), "LANE_MASK bits at and above LANES are 0");
    read_reg(PARAMS, LANES, 1'b0);
  endtask

  task automatic test_unmapped();
    logic [11:0] addresses [$] = '{12'h024, 12'h028, 12'h03C, 12'h064, 12'h07C, 12'h08C, 12'h090,
                                   12'h0C0, 12'h0FC, 12'h100, 12'h140, 12'h180, 12'h200, 12'h400,
                                   12'h800, 12'h840, 12'h880, 12'h884, 12'hFFC};
    $display("apb_regs_tb: unmapped addresses");
    foreach (addresses[i]) begin
      read_reg(addresses[i], 32'd0, 1'b1);
      write_reg(addresses[i], $urandom | 32'd1, 1'b1);
    end

    // writes to the status page change nothing and are not refused
    write_reg(STATUS, 32'hFFFF_FFFF, 1'b0);
    write_reg(CORE_STATUS, 32'hFFFF_FFFF, 1'b0);
    write_reg(PARAMS, 32'hFFFF_FFFF, 1'b0);
    read_reg(STATUS, 32'd0, 1'b0);
    read_reg(PARAMS, LANES, 1'b0);
  endtask

  task automatic test_commit_release(input int bank);
    logic [31:0] refused_when_free [6] = '{32'd2, 32'd3, 32'd4, 32'h101, 32'h8000_0001, 32'hFFFF_FFFF};
    logic [31:0] refused_when_committed [4] = '{32'd1, 32'd3, 32'h102, 32'h4};
    logic [31:0] carrier;
    int          other;
    other = 1 - bank;
    $display("apb_regs_tb: commit and release of bank %0d", bank);

    // refused and ignored values while free
    write_reg(bank_addr(bank, CTRL), 32'd0, 1'b0);
    read_reg(bank_addr(bank, CTRL), FREE, 1'b0);
    foreach (refused_when_free[i]) begin
      write_reg(bank_addr(bank, CTRL), refused_when_free[i], 1'b1);
      read_reg(bank_addr(bank, CTRL), FREE, 1'b0);
    end

    // commit, with bank_commit rising one edge after the access
    carrier = 32'h0003_0111;
    write_reg(bank_addr(bank, CARRIER), carrier, 1'b0);
    apb_sel    <= 1'b1;
    apb_write  <= 1'b1;
    apb_addr   <= bank_addr(bank, CTRL);
    apb_wdata  <= 32'd1;
    apb_enable <= 1'b0;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    @(negedge apb_clk);
    check(apb_slverr === 1'b0, "COMMIT of a free bank refused");
    check(bank_commit[bank] === 1'b0, "bank_commit rose before the COMMIT completed");
    @(posedge apb_clk);
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    @(negedge apb_clk);
    check(bank_commit[bank] === 1'b1, "bank_commit did not rise one edge after COMMIT");
    @(posedge apb_clk);
    read_reg(bank_addr(bank, CTRL), COMMITTED, 1'b0);

    // committed bank refuses field writes and wrong CTRL values
    for (int offset = 0; offset < 8; offset++)
      write_reg(bank_addr(bank, 12'(offset * 4)), $urandom, 1'b1);
    read_reg(bank_addr(bank, CARRIER), carrier, 1'b0);
    foreach (refused_when_committed[i]) begin
      write_reg(bank_addr(bank, CTRL), refused_when_committed[i], 1'b1);
      read_reg(bank_addr(bank, CTRL), COMMITTED, 1'b0);
    end
    write_reg(bank_addr(bank, CTRL), 32'd0, 1'b0);
    read_reg(bank_addr(bank, CTRL), COMMITTED, 1'b0);
    check(bank_commit[bank] === 1'b1, "bank_commit fell while committed");
    read_reg(CORE_STATUS, 32'(1 << (2 + bank)), 1'b0);

    // the other bank stays free and writable
    write_reg(bank_addr(other, THRESHOLD), 32'h0000_0077, 1'b0);
    read_reg(bank_addr(other, THRESHOLD), 32'h0000_0077, 1'b0);
    read_reg(bank_addr(other, CTRL), FREE, 1'b0);

    // release, with the core holding the bank seen
    core_hold_seen[bank] <= 1'b1;
    idle(3);
    write_reg(bank_addr(bank, CTRL), 32'd2, 1'b0);
    #1;
    check(bank_commit[bank] === 1'b0, "bank_commit did not fall one edge after RELEASE");
    read_reg(bank_addr(bank, CTRL), RELEASING, 1'b0);
    write_reg(bank_addr(bank, CTRL), 32'd1, 1'b1);
    write_reg(bank_addr(bank, CTRL), 32'd2, 1'b1);
    write_reg(bank_addr(bank, CARRIER), 32'h0000_0005, 1'b1);
    read_reg(bank_addr(bank, CARRIER), carrier, 1'b0);
    idle(20);
    read_reg(bank_addr(bank, CTRL), RELEASING, 1'b0);
    read_reg(CORE_STATUS, 32'(1 << (2 + bank)), 1'b0);

    // the core lets go
    core_hold_seen[bank] <= 1'b0;
    idle(6);
    read_reg(bank_addr(bank, CTRL), FREE, 1'b0);
    read_reg(CORE_STATUS, 32'd0, 1'b0);
    write_reg(bank_addr(bank, CARRIER), 32'h0000_0005, 1'b0);
    read_reg(bank_addr(bank, CARRIER), 32'h0000_0005, 1'b0);
  endtask

  // STATE read at access cycle d after the RELEASE access. The core sees the
  // COMMIT, so the answer to the release's refresh waits for that word.
  task automatic test_release_minimum();
    $display("apb_regs_tb: release lasts six cycles");
    for (int distance = 2; distance <= 9; distance++) begin
      write_reg(CTRL, 32'd1, 1'b0);
      write_reg(CTRL, 32'd2, 1'b0);
      idle(distance - 2);
      read_reg(CTRL, distance <= RELEASE_CYCLES ? RELEASING : FREE, 1'b0);
      idle(8);
      read_reg(CTRL, FREE, 1'b0);
    end
  endtask

  // The core's word changes within two clk edges of the drop, and its toggle
  // change is loaded at the third apb_clk edge, so the release ends at the
  // fourth.
  task automatic test_release_follows_seen();
    $display("apb_regs_tb: release waits for a loaded word with BANK1_SEEN 0");
    for (int delay = 0; delay <= 4; delay++) begin
      write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
      core_hold_seen[1] <= 1'b1;
      idle(2);
      write_reg(bank_addr(1, CTRL), 32'd2, 1'b0);
      idle(10);
      core_hold_seen[1] <= 1'b0;
      idle(delay);
      read_reg(bank_addr(1, CTRL), delay < 3 ? RELEASING : FREE, 1'b0);
      idle(4);
    end

    // A sighting in the answer holds the release until the next word. The
    // answer leaves once the COMMIT's word is taken, and the next word once
    // the answer is taken.
    write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
    write_reg(bank_addr(1, CTRL), 32'd2, 1'b0);
    core_hold_seen[1] <= 1'b1;
    idle(2);
    core_hold_seen[1] <= 1'b0;
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(1, CTRL), FREE, 1'b0);
  endtask

  // Both banks released in back-to-back accesses. The first release steps
  // the refresh at once, so the second waits for its answer and steps after
  // it. The word in flight is sent just before the first RELEASE's setup
  // phase. Its answer then arrives one cycle before the second step, so a
  // first release held by that step runs past its bound.
  task automatic test_release_pair();
    int second;
    int bound;
    $display("apb_regs_tb: both banks released in consecutive accesses");
    for (int in_flight = 0; in_flight < 2; in_flight++) begin
      for (int first = 0; first < 2; first++) begin
        second = 1 - first;
        bound  = in_flight ? 10 : 6;
        write_reg(bank_addr(0, CTRL), 32'd1, 1'b0);
        write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
        idle(10);
        read_reg(CORE_STATUS, {28'd0, 2'b11, 1'b0, core_busy}, 1'b0);
        release_length = '{0, 0};

        // release both, with or without a send in flight
        if (in_flight)
          core_busy <= !core_busy;
        write_reg(bank_addr(first, CTRL), 32'd2, 1'b0);
        #1;
        check((status_toggle !== status_taken) == in_flight,
              $sformatf("pair setup: send in flight at the first RELEASE %b, wanted %0d",
                        status_toggle !== status_taken, in_flight));
        write_reg(bank_addr(second, CTRL), 32'd2, 1'b0);

        // check each release against its bound
        idle(20);
        read_reg(bank_addr(first, CTRL), FREE, 1'b0);
        read_reg(bank_addr(second, CTRL), FREE, 1'b0);
        $display("apb_regs_tb: send in flight %0d, bank %0d released in %0d cycles, then bank %0d in %0d",
                 in_flight, first, release_length[first], second, release_length[second]);
        check(release_length[first] >= RELEASE_CYCLES && release_length[first] <= bound,
              $sformatf("pair bound: bank %0d released first %s, bound %0d cycles", first,
                        release_length[first] ? $sformatf("took %0d cycles", release_length[first])
                                              : "did not end", bound));
        check(release_length[second] >= RELEASE_CYCLES && release_length[second] <= 14,
              $sformatf("pair bound: bank %0d released second %s, bound 14 cycles", second,
                        release_length[second] ? $sformatf("took %0d cycles", release_length[second])
                                               : "did not end"));
      end
    end
  endtask

  task automatic test_status_word();
    $display("apb_regs_tb: CORE_STATUS reads the loaded word");
    core_busy <= 1'b1;
    idle(7);
    read_reg(CORE_STATUS, 32'h0000_0001, 1'b0);
    core_busy  <= 1'b0;
    core_ready <= 1'b1;
    idle(7);
    read_reg(CORE_STATUS, 32'h0000_0002, 1'b0);

    // the word held before a stop stays
    stop_core_clock();
    core_busy <= 1'b1;
    idle(30);
    read_reg(CORE_STATUS, 32'h0000_0002, 1'b0);
    start_core_clock();
    idle(7);
    read_reg(CORE_STATUS, 32'h0000_0003, 1'b0);
    core_busy  <= 1'b0;
    core_ready <= 1'b0;
    idle(7);
    read_reg(CORE_STATUS, 32'h0000_0000, 1'b0);
  endtask

  // After the restart the refresh reaches the core's send logic at its fourth
  // clk edge and the answer leaves at the fifth, within one apb_clk cycle, so
  // it is loaded at the third apb_clk edge and the release ends at the fourth.
  task automatic test_release_clock_stopped();
    logic level;
    $display("apb_regs_tb: release with the core clock stopped");

    // COMMIT and RELEASE unseen by the core
    idle(10);
    stop_core_clock();
    write_reg(CTRL, 32'd1, 1'b0);
    write_reg(CTRL, 32'd2, 1'b0);
    idle(40);
    read_reg(CTRL, RELEASING, 1'b0);
    read_reg(CORE_STATUS, 32'd0, 1'b0);
    start_core_clock();
    read_reg(CTRL, RELEASING, 1'b0);
    read_reg(CTRL, RELEASING, 1'b0);
    read_reg(CTRL, FREE, 1'b0);

    // RELEASE of a bank that the core sees
    write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
    idle(10);
    read_reg(CORE_STATUS, 32'h0000_0008, 1'b0);
    stop_core_clock();
    write_reg(bank_addr(1, CTRL), 32'd2, 1'b0);
    idle(40);
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    read_reg(CORE_STATUS, 32'h0000_0008, 1'b0);
    start_core_clock();
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(1, CTRL), FREE, 1'b0);
    idle(4);
    read_reg(CORE_STATUS, 32'd0, 1'b0);

    // A second RELEASE waits for the first one's answer before its own step,
    // then for the answer to that step.
    write_reg(bank_addr(0, CTRL), 32'd1, 1'b0);
    write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
    idle(10);
    stop_core_clock();
    write_reg(bank_addr(0, CTRL), 32'd2, 1'b0);
    write_reg(bank_addr(1, CTRL), 32'd2, 1'b0);
    idle(40);
    read_reg(bank_addr(0, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    start_core_clock();
    read_reg(bank_addr(0, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(0, CTRL), FREE, 1'b0);
    read_reg(bank_addr(1, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(1, CTRL), FREE, 1'b0);

    // A core reset ends a release past its six cycles at once. The clear
    // ends with the release's refresh open, so the refresh that the clear
    // asks for goes once the core has answered.
    stop_core_clock();
    write_reg(CTRL, 32'd1, 1'b0);
    write_reg(CTRL, 32'd2, 1'b0);
    idle(10);
    read_reg(CTRL, RELEASING, 1'b0);
    core_in_reset <= 1'b1;
    idle(3);
    core_in_reset <= 1'b0;
    read_reg(CTRL, FREE, 1'b0);
    level = status_refresh;
    idle(10);
    check(status_refresh === level, "refresh stepped while the core clock was stopped");
    start_core_clock();
    idle(20);
    check(status_refresh === !level, "no refresh after a core reset that ended with the refresh open");

    // an APB reset while the clock is stopped frees a seen bank for good
    write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
    idle(10);
    read_reg(CORE_STATUS, 32'h0000_0008, 1'b0);
    stop_core_clock();
    apb_rst <= 1'b1;
    idle(8);
    apb_rst <= 1'b0;
    idle(1);
    read_reg(CORE_STATUS, 32'd0, 1'b0);
    idle(10);
    start_core_clock();
    for (int i = 0; i < 8; i++)
      read_reg(CORE_STATUS, 32'd0, 1'b0);
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    $display("apb_regs_tb: CORE_STATUS during a core reset");
    write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
    core_busy  <= 1'b1;
    core_ready <= 1'b1;
    idle(7);
    read_reg(CORE_STATUS, 32'h0000_000B, 1'b0);
    read_reg(STATUS, 32'd0, 1'b0);

    core_in_reset <= 1'b1;
    idle(1);
    read_reg(CORE_STATUS, 32'd0, 1'b1);
    read_reg(STATUS, 32'd1, 1'b0);
    read_reg(PARAMS, LANES, 1'b0);
    write_reg(bank_addr(0, SLOT), 32'h0000_0042, 1'b0);
    read_reg(bank_addr(0, SLOT), 32'h0000_0042, 1'b0);

    // a release completes without the core
    write_reg(bank_addr(0, CTRL), 32'd1, 1'b0);
    write_reg(bank_addr(0, CTRL), 32'd2, 1'b0);
    idle(4);
    read_reg(bank_addr(0, CTRL), RELEASING, 1'b0);
    write_reg(bank_addr(1, CTRL), 32'd2, 1'b0);
    idle(5);
    read_reg(bank_addr(1, CTRL), FREE, 1'b0);
    read_reg(bank_addr(0, CTRL), FREE, 1'b0);
    write_reg(bank_addr(0, CTRL), 32'd1, 1'b0);
    write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
    idle(8);

    // The clear holds the word at 0 into the first cycle after the core
    // reset, and the core's word arrives within 10 cycles.
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= 1'b0;
    apb_addr   <= CORE_STATUS;
    @(posedge apb_clk);
    core_in_reset <= 1'b0;
    apb_enable    <= 1'b1;
    @(negedge apb_clk);
    check(apb_ready === 1'b1 && apb_slverr === 1'b0 && apb_rdata === 32'd0,
          "CORE_STATUS read in the first cycle after a core reset");
    @(posedge apb_clk);
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    idle(7);
    read_reg(CORE_STATUS, 32'h0000_000F, 1'b0);

    // setup phase in the first cycle after the core reset
    core_in_reset <= 1'b1;
    idle(3);
    core_in_reset <= 1'b0;
    transfer(1'b0, CORE_STATUS, '0, rdata, slverr, waits);
    check(slverr === 1'b0 && rdata === 32'd0 && waits == 0,
          "CORE_STATUS transfer offered in the first cycle after a core reset");
    idle(6);
    read_reg(CORE_STATUS, 32'h0000_000F, 1'b0);

    core_busy  <= 1'b0;
    core_ready <= 1'b0;
    write_reg(bank_addr(0, CTRL), 32'd2, 1'b0);
    write_reg(bank_addr(1, CTRL), 32'd2, 1'b0);
    idle(12);
    read_reg(bank_addr(0, CTRL), FREE, 1'b0);
    read_reg(bank_addr(1, CTRL), FREE, 1'b0);
    read_reg(CORE_STATUS, 32'd0, 1'b0);

    // A core reset from the release's second cycle to its sixth takes the
    // answer to the release's refresh unloaded, so the release ends on the
    // first word loaded after the clear. The core's word does not change
    // here, so that word is the answer to the refresh that the clear asks
    // for, loaded at the release's ninth edge.
    write_reg(bank_addr(0, CTRL), 32'd1, 1'b0);
    idle(8);
    write_reg(bank_addr(0, CTRL), 32'd2, 1'b0);
    idle(1);
    core_in_reset <= 1'b1;
    idle(4);
    core_in_reset <= 1'b0;
    read_reg(bank_addr(0, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(0, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(0, CTRL), FREE, 1'b0);

    // Same reset, with BUSY set so that the core sends a word as soon as the
    // reset ends. That word is loaded at the release's eighth edge, ahead of
    // the clear's answer, and ends the release at the ninth.
    write_reg(bank_addr(0, CTRL), 32'd1, 1'b0);
    idle(8);
    core_busy <= 1'b1;
    write_reg(bank_addr(0, CTRL), 32'd2, 1'b0);
    idle(1);
    core_in_reset <= 1'b1;
    idle(4);
    core_in_reset <= 1'b0;
    idle(1);
    read_reg(bank_addr(0, CTRL), RELEASING, 1'b0);
    read_reg(bank_addr(0, CTRL), FREE, 1'b0);
    read_reg(CORE_STATUS, 32'h0000_0001, 1'b0);
    core_busy <= 1'b0;
    idle(7);
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    $display("apb_regs_tb: APB reset");
    write_reg(bank_addr(0, NID0), 32'hCAFE_F00D, 1'b0);
    write_reg(bank_addr(1, COEF), 32'h1234_5678, 1'b0);
    write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
    idle(7);
    read_reg(CORE_STATUS, 32'h0000_0008, 1'b0);

    // a read waits through the reset and completes after it
    apb_rst <= 1'b1;
    idle(1);
    check(apb_ready === 1'b0, "apb_ready high during an APB reset");
    fork
      begin
        idle(7);
        apb_rst <= 1'b0;
      end
      begin
        transfer(1'b0, bank_addr(0, NID0), '0, rdata, slverr, waits);
        check(waits == 6 && slverr === 1'b0 && rdata === 32'd0,
              $sformatf("read through an APB reset: %0d waits, slverr %b, 0x%08h", waits, slverr, rdata));
      end
    join
    check(bank_commit === 2'b00, "bank_commit after an APB reset");
    check(bank_cfg === '0, "bank_cfg after an APB reset");
    read_reg(bank_addr(1, COEF), 32'd0, 1'b0);
    read_reg(bank_addr(1, CTRL), FREE, 1'b0);
    read_reg(CORE_STATUS, 32'd0, 1'b0);

    // a write and a commit wait through the reset and take effect after it
    apb_rst <= 1'b1;
    fork
      begin
        idle(9);
        apb_rst <= 1'b0;
      end
      begin
        transfer(1'b1, bank_addr(1, SLOT), 32'h0001_0307, rdata, slverr, waits);
        check(waits == 8 && slverr === 1'b0, "write through an APB reset");
      end
    join
    read_reg(bank_addr(1, SLOT), 32'h0001_0307, 1'b0);
    apb_rst <= 1'b1;
    fork
      begin
        idle(9);
        apb_rst <= 1'b0;
      end
      begin
        idle(2);
        transfer(1'b1, bank_addr(1, CTRL), 32'd1, rdata, slverr, waits);
        check(waits == 6 && slverr === 1'b0, "COMMIT through an APB reset");
      end
    join
    #1;
    check(bank_commit === 2'b10, "COMMIT after an APB reset");
    idle(7);
    read_reg(CORE_STATUS, 32'h0000_0008, 1'b0);

    // a transfer offered in the first cycle after the reset
    apb_rst <= 1'b1;
    idle(8);
    apb_rst <= 1'b0;
    transfer(1'b0, PARAMS, '0, rdata, slverr, waits);
    check(waits == 0 && slverr === 1'b0 && rdata === LANES,
          "transfer offered in the first cycle after an APB reset");
    check(bank_commit === 2'b00, "bank_commit after the last APB reset");
    read_reg(CORE_STATUS, 32'd0, 1'b0);
  endtask

  // gated clock edges of one bank
  int bank_clk_edges [2] = '{0, 0};
  always @(posedge dut.g_bank[0].bank_clk) bank_clk_edges[0]++;
  always @(posedge dut.g_bank[1].bank_clk) bank_clk_edges[1]++;

  task automatic test_gating();
    int start_edges [2];
    $display("apb_regs_tb: bank clock gates");
    start_edges = bank_clk_edges;
    idle(10);
    read_reg(bank_addr(0, CARRIER), 32'd0, 1'b0);
    write_reg(bank_addr(1, CARRIER), 32'h0000_0010, 1'b0);
    write_reg(bank_addr(1, CTRL), 32'd1, 1'b0);
    write_reg(bank_addr(0, 12'h024), 32'h0000_0010, 1'b1);
    write_reg(STATUS, 32'h0000_0001, 1'b0);
    write_reg(bank_addr(1, CARRIER), 32'h0000_0011, 1'b1);
    check(bank_clk_edges[0] == start_edges[0], "bank 0 clock ran without a write to bank 0");
    check(bank_clk_edges[1] == start_edges[1] + 1, "bank 1 clock did not run exactly once for one write");

    // the reset opens both gates
    start_edges = bank_clk_edges;
    apb_rst <= 1'b1;
    idle(4);
    apb_rst <= 1'b0;
    idle(1);
    check(bank_clk_edges[0] == start_edges[0] + 4 && bank_clk_edges[1] == start_edges[1] + 4,
          "bank clocks not open throughout an APB reset");

    // test enable opens the gates but loads nothing
    write_reg(bank_addr(0, THRESHOLD), 32'h0000_1234, 1'b0);
    scan_en <= 1'b1;
    idle(5);
    read_reg(bank_addr(0, THRESHOLD), 32'h0000_1234, 1'b0);
    write_reg(bank_addr(0, THRESHOLD), 32'h0000_4321, 1'b0);
    read_reg(bank_addr(0, THRESHOLD), 32'h0000_4321, 1'b0);
    scan_en <= 1'b0;
    idle(1);
  endtask

  // Random traffic against the model

  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(99);
    if (pick < 25)
      return bank_addr($urandom_range(1), CTRL);
    else if (pick < 70)
      return bank_addr($urandom_range(1), 12'($urandom_range(7) * 4)) | 12'($urandom_range(3));
    else if (pick < 85)
      return 12'h080 + 12'($urandom_range(2) * 4);
    else
      return 12'($urandom);
  endfunction

  function automatic logic [31:0] random_data(input logic [11:0] addr);
    if (addr[5:2] == 4'h8 && addr[11:7] == 0 && $urandom_range(9) < 8)
      return 32'($urandom_range(3));
    return $urandom;
  endfunction

  // An APB reset lasts at least eight cycles, as the core's side of the loop
  // needs.
  task automatic test_random();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic [11:0] addr;
    $display("apb_regs_tb: %0d random transfers against the model", RANDOM_TRANSFERS);
    core_churn = 1'b1;
    fork
      begin : disturbances
        forever begin
          idle($urandom_range(400, 40));
          case ($urandom_range(3))
            0: begin
              apb_rst <= 1'b1;
              idle($urandom_range(12, 8));
              apb_rst <= 1'b0;
            end
            1: begin
              core_in_reset <= 1'b1;
              idle($urandom_range(30, 1));
              core_in_reset <= 1'b0;
            end
            2: begin
              stop_core_clock();
              idle($urandom_range(60, 1));
              start_core_clock();
            end
            default: begin
              scan_en <= 1'b1;
              idle($urandom_range(20, 1));
              scan_en <= 1'b0;
            end
          endcase
        end
      end
      begin
        for (int i = 0; i < RANDOM_TRANSFERS; i++) begin
          addr = random_address();
          transfer($urandom_range(1), addr, random_data(addr), rdata, slverr, waits);
          if ($urandom_range(3) == 0)
            idle($urandom_range(8));
        end
      end
    join_any
    disable fork;
    apb_rst       <= 1'b0;
    core_in_reset <= 1'b0;
    scan_en       <= 1'b0;
    start_core_clock();
    core_churn = 1'b0;
    idle(20);
  endtask

  // watchdog
  initial begin
    #5ms;
    $fatal(1, "apb_regs_tb: watchdog expired");
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("apb_regs_tb: LANES = %0d", LANES);
    idle(8);
    apb_rst <= 1'b0;
    @(posedge apb_clk);

    test_reset_values();
    test_register_map();
    test_unmapped();
    test_commit_release(0);
    test_commit_release(1);
    test_release_minimum();
    test_release_follows_seen();
    test_release_pair();
    test_status_word();
    test_release_clock_stopped();
    test_core_reset();
    test_apb_reset();
    test_gating();
    test_random();

    $display("apb_regs_tb: %0d transfers, %0d refused, %0d commits, %0d releases, %0d cycles held past six",
             transfers_done, refusals_done, commits_done, releases_done, releases_held);
    $display("apb_regs_tb: %0d words sent, %0d releases ended on an answer, %0d in a core reset, %0d clock stops",
             sends_done, releases_answered, releases_in_reset, clock_stops);
    $display("apb_regs_tb: longest release with both clocks running %0d cycles", release_longest);
    $display("apb_regs_tb: %0d passed, %0d failed", passes, failures);
    if (failures == 0)
      $display("apb_regs_tb: PASS");
    else
      $display("apb_regs_tb: FAIL");
    $finish;
  end

endmodule
