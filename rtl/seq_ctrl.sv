// Job sequencer

module seq_ctrl #(
  parameter int LANES = 3
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            apb_in_reset,

  // banks from the APB domain
  input  eldfell_pkg::bank_cfg_t [1:0]    bank_cfg,
  input  logic [1:0]                      bank_commit,
  output logic                            status_toggle,
  output logic [3:0]                      status_held,
  output logic                            status_echo,
  input  logic                            status_taken,
  input  logic                            status_refresh,

  // job framing
  input  logic                            job_accept,
  input  logic [4:0]                      pilot_chunk,
  input  logic                            pilot_bank,
  input  logic [3:0]                      pilot_tag,
  output logic                            seq_idle,
  output logic                            accept_allowed,
  output logic                            job_empty,
  output logic [7:0]                      job_k_last,
  input  logic                            load_done,
  input  logic                            length_error,

  // job fields
  output eldfell_pkg::bank_cfg_t          job_cfg,
  output logic [4:0]                      job_chunk,
  output logic [3:0]                      job_tag,
  output logic [5:0]                      job_nest,
  output logic [LANES-1:0]                job_lanes,
  output logic                            job_error,
  output logic                            job_start,

  // Gold generator and pilot store
  output logic                            gen_start,
  input  logic                            gen_done,
  output logic                            store_rotate,
  output logic                            store_read,
  output logic                            store_symbol,

  // clock gate enables
  output logic                            shared_gate_en,
  output logic                            gen_gate_en,
  output logic                            out_gate_en,
  output logic [LANES-1:0]                lane_gate_en,
  output logic                            load_gate_en,
  output logic                            est_gate_en,
  output logic                            canc_gate_en,
  output logic                            drain_gate_en,

  // passes
  output logic                            pass_start,
  output logic                            pass_cancel,
  output logic                            pass_identity,
  output logic                            pass_from_residual,
  output logic                            pass_accumulate,
  output logic [7:0]                      pass_include,
  output logic                            res_rd,
  output logic                            res_sym,
  output logic [5:0]                      res_n,
  input  logic [LANES-1:0]                pass_done,
  input  logic [LANES-1:0][15:0][22:0]    lane_pow,

  // drain
  output logic                            drain_start,
  input  logic                            drain_finished
);

  import eldfell_pkg::*;

  localparam int LEAD_READ = 6;
  localparam int LOAD_HOLD = 4;
  localparam int PAIRS = 48;
  localparam int MULTIPLY_CYCLES = 10;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    LOAD,
    PASS_PREP,
    PASS_LEAD,
    PASS_READ,
    PASS_TAIL,
    RANK_SUM,
    RANK_SCAN,
    RANK_ORDER,
    DRAIN
  } state_t;

  // Pass steps: E(0), E(1), rank, C(A), E(B), C(B), E(A)
  typedef enum logic [2:0] {
    STEP_E0,
    STEP_E1,
    STEP_RANK,
    STEP_CA,
    STEP_EB,
    STEP_CB,
    STEP_EA
  } step_t;

  state_t state;
  state_t next_state;
  step_t  step;
  step_t  next_step;

  // Bank commit levels
  // A synchronized level can be stale for two edges after the clock has been
  // stopped. The core's view of the APB reset asserts without a clock edge,
  // so a level taken from before an APB reset counts for nothing.
  logic [1:0] commit_seen;
  logic [1:0] commit_valid;

  for (genvar bank = 0; bank < 2; bank++) begin : g_commit_sync
    sync_2ff u_commit_sync (
      .clk (clk),
      .d   (bank_commit[bank]),
      .q   (commit_seen[bank])
    );
  end

  assign commit_valid = commit_seen & ~{2{apb_in_reset}};

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_allowed <= 1'b0;
    end else begin
      accept_allowed <= |commit_valid;
    end
  end

  assign seq_idle = (state == IDLE);

  // CORE_STATUS word: BANKb_SEEN one cycle late, so that every bit of the word
  // changes in the same cycle and READY is 1 only with a BANKb_SEEN bit 1
  logic [3:0] core_status;
  logic [1:0] commit_seen_late;

  always_ff @(posedge clk) begin
    commit_seen_late <= commit_valid;
    core_status      <= {commit_seen_late, seq_idle & accept_allowed & ~rst, ~seq_idle & ~rst};
  end

  // Status loop, core side
  // A send holds the word and inverts the toggle. One send is in flight until
  // the APB side's taken level equals the toggle; the next goes when the word
  // differs from the one held or the APB side has inverted its refresh. The
  // core's view of the APB reset clears the loop.
  // The refresh is taken two cycles after its synchronizer, as many as a commit
  // level takes from its synchronizer to the word, so the word that answers a
  // refresh shows each bank's commit level as sampled at the same edge as the
  // refresh or later. The echo, sent with each word, is the refresh level that
  // the core had answered when it formed the word.
  logic       status_taken_seen;
  logic       status_refresh_seen;
  logic [1:0] status_refresh_late;
  logic       status_refreshed;
  logic       status_send;

  sync_2ff u_status_taken_sync (
    .clk (clk),
    .d   (status_taken),
    .q   (status_taken_seen)
  );

  sync_2ff u_status_refresh_sync (
    .clk (clk),
    .d   (status_refresh),
    .q   (status_refresh_seen)
  );

  assign status_send = (status_taken_seen == status_toggle) &&
                       ((core_status != status_held) || (status_refresh_late[1] != status_refreshed));

  always_ff @(posedge clk) begin
    if (apb_in_reset) begin
      status_refresh_late <= '0;
      status_toggle       <= 1'b0;
      status_held         <= '0;
      status_refreshed    <= 1'b0;
    end else begin
      status_refresh_late <= {status_refresh_late[0], status_refresh_seen};
      if (status_send) begin
        status_toggle    <= ~status_toggle;
        status_held      <= core_status;
        status_refreshed <= status_refresh_late[1];
      end
    end
  end

  assign status_echo = status_refreshed;

  // Copy the bank in the cycle of the job's first beat. The bank is static while
  // its synchronized commit level is high, so only then is it copied.
  logic copy_enable;
  logic copy_clk;
  logic job_committed;

  assign copy_enable = (job_accept & commit_valid[pilot_bank]) | rst;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      job_cfg <= '0;
    end else begin
      job_cfg <= bank_cfg[pilot_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_chunk     <= '0;
      job_tag       <= '0;
      job_committed <= 1'b0;
    end else if (job_accept) begin
      job_chunk     <= pilot_chunk;
      job_tag       <= pilot_tag;
      job_committed <= commit_valid[pilot_bank];
    end
  end

  // Derive the chunk size and lanes in SETUP
  logic [9:0]       remaining;
  logic             beyond_carrier;
  logic [4:0]       setup_prbs;
  logic [LANES-1:0] setup_lanes;
  logic             setup_empty;
  logic [2:0]       setup_lane_count;
  logic [2:0]       lane_count;
  logic             job_empty_reg;

  assign remaining      = {1'b0, job_cfg.prbs} - {1'b0, job_chunk, 4'd0};
  assign beyond_carrier = remaining[9] | (remaining == '0);
  assign setup_prbs     = (remaining[8:4] != '0) ? 5'd16 : remaining[4:0];
  assign setup_lanes    = job_cfg.lane_mask[LANES-1:0];
  assign setup_empty    = ~job_committed | beyond_carrier | ~(|setup_lanes);

  always_comb begin
    setup_lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      setup_lane_count = setup_lane_count + {2'd0, setup_lanes[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_empty_reg <= 1'b0;
      job_lanes     <= '0;
      job_nest      <= '0;
      job_k_last    <= '0;
      lane_count    <= '0;
    end else if (state == SETUP) begin
      job_empty_reg <= setup_empty;
      job_lanes     <= setup_empty ? '0 : setup_lanes;
      job_nest      <= {setup_prbs, 1'b0} + {1'b0, setup_prbs};
      job_k_last    <= {setup_prbs, 3'd0} + {1'b0, setup_prbs, 2'd0} - 8'd1;
      lane_count    <= setup_lane_count;
    end
  end

  assign job_empty = (state == SETUP) ? setup_empty : job_empty_reg;

  // Rank unit clock
  logic rank_gate_en;
  logic rank_clk;

  clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (rank_gate_en),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  // Inclusion limit threshold * N * lanes, one bit of N * lanes a cycle
  logic [3:0]  multiply_count;
  logic [8:0]  multiplier;
  logic [24:0] multiplicand;
  logic [24:0] limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_count <= '0;
    end else if (state == SETUP) begin
      multiply_count <= 4'(MULTIPLY_CYCLES);
    end else if (multiply_count != '0) begin
      multiply_count <= multiply_count - 4'd1;
    end
  end

  always_ff @(posedge rank_clk) begin
    if (multiply_count == 4'(MULTIPLY_CYCLES)) begin
      multiplier   <= 9'(job_nest * lane_count);
      multiplicand <= {9'd0, job_cfg.threshold};
      limit        <= '0;
    end else begin
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        limit <= limit + multiplicand;
      end
    end
  end

  // Take the drain's end a cycle late, so that est_ready reaches no enable
  logic drain_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_taken <= 1'b0;
    end else begin
      drain_taken <= drain_finished;
    end
  end

  // Load and generator completion
  logic       load_finished;
  logic [2:0] load_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_finished <= 1'b0;
      load_hold     <= '0;
    end else if (state == SETUP) begin
      load_finished <= 1'b0;
      load_hold     <= '0;
    end else if (load_done) begin
      load_finished <= 1'b1;
      load_hold     <= 3'(LOAD_HOLD);
    end else if (load_hold != '0) begin
      load_hold <= load_hold - 3'd1;
    end
  end

  // Pass progress
  logic [3:0]       lead_count;
  logic             read_phase;
  logic             read_symbol;
  logic [5:0]       read_n;
  logic             read_last;
  logic [5:0]       realign_count;
  logic [LANES-1:0] lanes_done;
  logic             all_done;
  logic [3:0]       scan_count;
  logic             order_a;
  logic [1:0][7:0]  layer_include;
  logic [LANES-1:0] sum_pointer;

  assign read_last = (read_n == job_nest - 6'd1) && (read_symbol == job_cfg.two_symbols);
  assign all_done  = ((lanes_done | ~job_lanes) == '1) && (realign_count == '0);

  // Next state
  always_comb begin
    next_state = state;
    next_step  = step;
    case (state)
      IDLE: begin
        if (job_accept) begin
          next_state = SETUP;
        end
      end
      SETUP: begin
        next_state = LOAD;
        next_step  = STEP_E0;
      end
      LOAD: begin
        if (load_finished && job_empty_reg) begin
          next_state = DRAIN;
        end else if (load_finished && gen_done && load_hold == '0) begin
          next_state = PASS_PREP;
        end
      end
      PASS_PREP: begin
        next_state = PASS_LEAD;
      end
      PASS_LEAD: begin
        if (lead_count == 4'(LEAD_READ)) begin
          next_state = PASS_READ;
        end
      end
      PASS_READ: begin
        if (read_phase && read_last) begin
          next_state = PASS_TAIL;
        end
      end
      PASS_TAIL: begin
        if (all_done) begin
          case (step)
            STEP_E0: begin
              next_state = job_cfg.two_identities ? PASS_PREP : DRAIN;
              next_step  = STEP_E1;
            end
            STEP_E1: begin
              next_state = RANK_SUM;
              next_step  = STEP_RANK;
            end
            STEP_CA: begin
              next_state = PASS_PREP;
              next_step  = STEP_EB;
            end
            STEP_EB: begin
              next_state = job_cfg.two_rounds ? PASS_PREP : DRAIN;
              next_step  = STEP_CB;
            end
            STEP_CB: begin
              next_state = PASS_PREP;
              next_step  = STEP_EA;
            end
            default: begin
              next_state = DRAIN;
            end
          endcase
        end
      end
      RANK_SUM: begin
        if (sum_pointer[LANES-1]) begin
          next_state = RANK_SCAN;
        end
      end
      RANK_SCAN: begin
        if (scan_count == 4'd7) begin
          next_state = RANK_ORDER;
        end
      end
      RANK_ORDER: begin
        next_state = PASS_PREP;
        next_step  = STEP_CA;
      end
      DRAIN: begin
        if (drain_taken) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step  <= STEP_E0;
    end else begin
      state <= next_state;
      step  <= next_step;
    end
  end

  // Pass fields, held from pass_start to the end of the pass
  logic step_cancel;
  logic step_identity;

  assign step_cancel = (step == STEP_CA) || (step == STEP_CB);

  always_comb begin
    case (step)
      STEP_E0: step_identity = 1'b0;
      STEP_E1: step_identity = 1'b1;
      STEP_CA: step_identity = order_a;
      STEP_EB: step_identity = ~order_a;
      STEP_CB: step_identity = ~order_a;
      default: step_identity = order_a;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start         <= 1'b0;
      pass_cancel        <= 1'b0;
      pass_identity      <= 1'b0;
      pass_from_residual <= 1'b0;
      pass_accumulate    <= 1'b0;
      pass_include       <= '0;
    end else begin
      pass_start <= (state == PASS_PREP);
      if (state == PASS_PREP) begin
        pass_cancel        <= step_cancel;
        pass_identity      <= step_identity;
        pass_from_residual <= (step == STEP_EB) || (step == STEP_EA);
        pass_accumulate    <= (step == STEP_E0) || (step == STEP_E1);
        pass_include       <= layer_include[step_identity];
      end
    end
  end

  // Read schedule: the first read 8 cycles after pass_start, then one every two
  // cycles, both symbols of each n in turn. The store register and the rotation
  // run one cycle ahead of the lanes' read.
  logic read_issue;

  assign read_issue = ((state == PASS_LEAD) && (lead_count == 4'(LEAD_READ)))
                      || ((state == PASS_READ) && read_phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_count    <= '0;
      read_phase    <= 1'b0;
      read_symbol   <= 1'b0;
      read_n        <= '0;
      realign_count <= '0;
      store_read    <= 1'b0;
      store_symbol  <= 1'b0;
      store_rotate  <= 1'b0;
      res_rd        <= 1'b0;
      res_sym       <= 1'b0;
      res_n         <= '0;
    end else begin
      store_read   <= 1'b0;
      store_rotate <= 1'b0;
      res_rd       <= store_read;
      if (store_read) begin
        res_sym <= store_symbol;
        res_n   <= read_n;
      end

      if (state == PASS_PREP) begin
        lead_count  <= '0;
        read_phase  <= 1'b0;
        read_symbol <= 1'b0;
        read_n      <= '0;
      end else if (state == PASS_LEAD) begin
        lead_count <= lead_count + 4'd1;
      end

      // issue a read, and rotate after the last symbol of n
      if (read_issue) begin
        store_read   <= 1'b1;
        store_symbol <= read_symbol;
        store_rotate <= (read_symbol == job_cfg.two_symbols);
        read_phase   <= 1'b0;
      end else if (state == PASS_READ) begin
        read_phase <= 1'b1;
      end

      // step n and the symbol a cycle after the issue, so res_n takes the issued n
      if (state == PASS_READ && !read_phase) begin
        if (read_symbol == job_cfg.two_symbols) begin
          read_symbol <= 1'b0;
          read_n      <= read_n + 6'd1;
        end else begin
          read_symbol <= 1'b1;
        end
      end

      // bring pair 0 back to the store's head after a short chunk
      if (state == PASS_READ && read_phase && read_last) begin
        realign_count <= 6'(PAIRS) - job_nest;
      end else if (realign_count != '0) begin
        realign_count <= realign_count - 6'd1;
        store_rotate  <= 1'b1;
      end
    end
  end

  // Lanes that have reported the end of the pass
  always_ff @(posedge clk) begin
    if (rst || state == PASS_PREP) begin
      lanes_done <= '0;
    end else begin
      lanes_done <= lanes_done | pass_done;
    end
  end

  // Sum the power measures over the active lanes, one lane a cycle
  logic [LANES-1:0]  sum_select;
  logic [15:0][22:0] lane_term;
  logic [15:0][25:0] totals;

  always_ff @(posedge clk) begin
    if (rst || state != RANK_SUM) begin
      sum_pointer <= {{(LANES-1){1'b0}}, 1'b1};
    end else begin
      sum_pointer <= sum_pointer << 1;
    end
  end

  assign sum_select = sum_pointer & job_lanes;

  always_comb begin
    for (int layer = 0; layer < 16; layer++) begin
      lane_term[layer] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_term[layer] = lane_term[layer] | (lane_pow[lane][layer] & {23{sum_select[lane]}});
      end
    end
  end

  // Scan each identity's eight totals for the strongest layer and the included ones
  logic [1:0][25:0] strongest;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_count <= '0;
    end else if (state == RANK_SCAN) begin
      scan_count <= scan_count + 4'd1;
    end else begin
      scan_count <= '0;
    end
  end

  always_ff @(posedge rank_clk) begin
    if (rst) begin
      layer_include <= '0;
      order_a       <= 1'b0;
    end else if (state == RANK_SUM) begin
      for (int layer = 0; layer < 16; layer++) begin
        totals[layer] <= (sum_pointer[0] ? 26'd0 : totals[layer]) + {3'd0, lane_term[layer]};
      end
      strongest <= '0;
    end else if (state == RANK_SCAN) begin
      for (int identity = 0; identity < 2; identity++) begin
        for (int index = 0; index < 7; index++) begin
          totals[8 * identity + index] <= totals[8 * identity + index + 1];
        end
        if (totals[8 * identity] > strongest[identity]) begin
          strongest[identity] <= totals[8 * identity];
        end
        layer_include[identity] <= {job_cfg.layer_mask[8 * identity + 32'(scan_count[2:0])]
                              && (totals[8 * identity] >= {1'b0, limit}),
                              layer_include[identity][7:1]};
      end
    end else if (state == RANK_ORDER) begin
      order_a <= (strongest[1] > strongest[0]);
    end
  end

  // Gate enables follow the next state, so each is high for exactly the cycles
  // of its phase and is forced open through a core reset.
  logic             next_active;
  logic [LANES-1:0] next_lanes;
  logic             next_pass;

  assign next_active = (next_state != IDLE) && (next_state != SETUP);
  assign next_lanes  = (state == SETUP) ? (setup_empty ? '0 : setup_lanes) : job_lanes;
  assign next_pass   = (next_state == PASS_LEAD) || (next_state == PASS_READ)
                       || (next_state == PASS_TAIL);

  always_ff @(posedge clk) begin
    if (rst) begin
      shared_gate_en <= 1'b1;
      gen_gate_en    <= 1'b1;
      out_gate_en    <= 1'b1;
      rank_gate_en   <= 1'b1;
      lane_gate_en   <= '1;
      load_gate_en   <= 1'b1;
      est_gate_en    <= 1'b1;
      canc_gate_en   <= 1'b1;
      drain_gate_en  <= 1'b1;
    end else begin
      shared_gate_en <= next_active;
      gen_gate_en    <= next_active && (state == SETUP ? !setup_empty : !gen_done || gen_start);
      out_gate_en    <= (next_state == DRAIN);
      rank_gate_en   <= (state == SETUP) || (multiply_count > 4'd1) || (next_state == RANK_SUM)
                        || (next_state == RANK_SCAN) || (next_state == RANK_ORDER);
      lane_gate_en   <= next_active ? next_lanes : '0;
      load_gate_en   <= (next_state == LOAD) && (next_lanes != '0);
      est_gate_en    <= next_pass && !step_cancel;
      canc_gate_en   <= next_pass && step_cancel;
      drain_gate_en  <= (next_state == DRAIN) && (job_lanes != '0);
    end
  end

  // Pulses to the lanes, the generator and the drain
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start   <= 1'b0;
      gen_start   <= 1'b0;
      drain_start <= 1'b0;
      job_error   <= 1'b0;
    end else begin
      job_start   <= (state == SETUP) && !setup_empty;
      gen_start   <= (state == SETUP) && !setup_empty;
      drain_start <= (next_state == DRAIN) && (state != DRAIN);
      if (next_state == DRAIN && state != DRAIN) begin
        job_error <= job_empty_reg | length_error;
      end
    end
  end

endmodule
