// APB register file

module apb_regs #(
  parameter int LANES = 3
) (
  input  logic                         apb_clk,
  input  logic                         apb_rst,
  input  logic                         core_in_reset,
  input  logic                         scan_en,
  input  logic                         apb_sel,
  input  logic                         apb_enable,
  input  logic                         apb_write,
  input  logic [11:0]                  apb_addr,
  input  logic [31:0]                  apb_wdata,
  output logic [31:0]                  apb_rdata,
  output logic                         apb_ready,
  output logic                         apb_slverr,
  output eldfell_pkg::bank_cfg_t [1:0] bank_cfg,
  output logic [1:0]                   bank_commit,
  input  logic                         status_toggle,
  input  logic [3:0]                   status_held,
  input  logic                         status_echo,
  output logic                         status_taken,
  output logic                         status_refresh
);

  localparam int RELEASE_CYCLES = 6;

  // register offsets within a bank
  localparam logic [3:0] OFFSET_CARRIER   = 4'h0;
  localparam logic [3:0] OFFSET_SLOT      = 4'h1;
  localparam logic [3:0] OFFSET_NID0      = 4'h2;
  localparam logic [3:0] OFFSET_NID1      = 4'h3;
  localparam logic [3:0] OFFSET_SCID      = 4'h4;
  localparam logic [3:0] OFFSET_MASK      = 4'h5;
  localparam logic [3:0] OFFSET_COEF      = 4'h6;
  localparam logic [3:0] OFFSET_THRESHOLD = 4'h7;
  localparam logic [3:0] OFFSET_CTRL      = 4'h8;

  // status page word addresses
  localparam logic [9:0] WORD_STATUS      = 10'h020;
  localparam logic [9:0] WORD_CORE_STATUS = 10'h021;
  localparam logic [9:0] WORD_PARAMS      = 10'h022;

  localparam logic [31:0] CTRL_COMMIT  = 32'd1;
  localparam logic [31:0] CTRL_RELEASE = 32'd2;

  // Status loop, APB side
  // The core sends its CORE_STATUS word by inverting its toggle and holds the
  // word until the toggle level taken here has crossed back, so the held word
  // is static whenever it is loaded. While either reset is seen the word reads
  // 0 and every toggle level is passed on unloaded.
  // The refresh asks the core for a word formed after it has seen the refresh,
  // which the core answers with the refresh level as its echo. The refresh is
  // inverted once after each clear and once for each release, but never while
  // the core has yet to answer the last inversion, so the core sees every
  // inversion and a word that echoes the present level answers the last one.
  logic       status_toggle_seen;
  logic       status_clear;
  logic       status_cleared;
  logic       status_loaded;
  logic [3:0] status_word;
  logic       status_answered;
  logic       refresh_wanted;
  logic       refresh_open;
  logic       refresh_want;
  logic       refresh_step;
  logic [1:0] release_ask;

  sync_2ff u_status_toggle_sync (
    .clk (apb_clk),
    .d   (status_toggle),
    .q   (status_toggle_seen)
  );

  assign status_clear = apb_rst | core_in_reset;
  assign refresh_open = status_refresh != status_answered;
  assign refresh_want = refresh_wanted | (status_cleared & ~status_clear) | (|release_ask);
  assign refresh_step = refresh_want & ~refresh_open & ~status_clear;

  always_ff @(posedge apb_clk) begin
    status_taken   <= status_toggle_seen;
    status_cleared <= status_clear;
    if (status_clear) begin
      status_loaded <= 1'b0;
      status_word   <= '0;
    end else if (status_toggle_seen != status_taken) begin
      status_loaded <= 1'b1;
      status_word   <= status_held;
    end
    if (apb_rst) begin
      status_answered <= 1'b0;
      status_refresh  <= 1'b0;
      refresh_wanted  <= 1'b0;
    end else begin
      if (status_toggle_seen != status_taken)
        status_answered <= status_echo;
      if (refresh_step)
        status_refresh <= ~status_refresh;
      refresh_wanted <= (refresh_wanted | (status_cleared & ~status_clear)) & ~refresh_step;
    end
  end

  // address decode
  logic [9:0] word;
  logic [3:0] offset;
  logic       bank_window;
  logic       status_hit;
  logic       core_status_hit;
  logic       params_hit;

  assign word            = apb_addr[11:2];
  assign offset          = word[3:0];
  assign bank_window     = (word[9:5] == 5'd0) && (offset <= OFFSET_CTRL);
  assign status_hit      = (word == WORD_STATUS);
  assign core_status_hit = (word == WORD_CORE_STATUS);
  assign params_hit      = (word == WORD_PARAMS);

  // transfer qualifiers
  logic access;
  logic write_access;
  logic read_access;

  assign apb_ready    = ~apb_rst;
  assign access       = apb_sel & apb_enable & ~apb_rst;
  assign write_access = access & apb_write;
  assign read_access  = apb_sel & ~apb_write;

  // bank registers and state
  logic [1:0]  bank_hit;
  logic [1:0]  bank_error;
  logic [31:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        field_hit;
    logic        ctrl_hit;
    logic        committed;
    logic        releasing;
    logic [2:0]  release_count;
    logic        field_write;
    logic        commit_write;
    logic        release_write;
    logic        release_waiting;
    logic        release_asked;
    logic        release_answered;
    logic        release_seen;
    logic        ctrl_refused;
    logic        bank_clk;

    logic [8:0]       prbs;
    logic [8:0]       crb0;
    logic [7:0]       slot;
    logic [3:0]       first_symbol;
    logic             two_symbols;
    logic             two_identities;
    logic             low_papr;
    logic             two_rounds;
    logic [15:0]      nid0_scid0;
    logic [15:0]      nid0_scid1;
    logic [15:0]      nid1_scid0;
    logic [15:0]      nid1_scid1;
    logic [1:0]       nscid;
    logic [15:0]      layer_mask;
    logic [LANES-1:0] lane_mask;
    logic [9:0]       coef0;
    logic [9:0]       coef1;
    logic [9:0]       coef2;
    logic [15:0]      threshold;

    // decode this bank
    assign bank_hit[bank] = bank_window && (word[4] == 1'(bank));
    assign field_hit      = bank_hit[bank] && (offset != OFFSET_CTRL);
    assign ctrl_hit       = bank_hit[bank] && (offset == OFFSET_CTRL);

    // accepted writes
    assign field_write   = write_access & field_hit & ~committed & ~releasing;
    assign commit_write  = write_access & ctrl_hit & (apb_wdata == CTRL_COMMIT) & ~committed & ~releasing;
    assign release_write = write_access & ctrl_hit & (apb_wdata == CTRL_RELEASE) & committed;
    assign ctrl_refused  = (apb_wdata != '0) &&
                           !((apb_wdata == CTRL_COMMIT) && !committed && !releasing) &&
                           !((apb_wdata == CTRL_RELEASE) && committed);

    // flag refused writes
    assign bank_error[bank] = apb_write && ((field_hit && (committed || releasing)) ||
                                            (ctrl_hit && ctrl_refused));

    // commit and release
    // A release asks for a refresh in the cycle of its write, or as soon as
    // the core has answered the one before. It ends once it has lasted its
    // minimum time and a word that answers its refresh, or a later one, shows
    // the bank unseen, or at once after the minimum while the core is in reset.
    // Once the refresh has stepped for this release, it is first closed again
    // when the word that answers that step has arrived, so the bank marks its
    // answer there; a step that the other bank makes afterwards reopens the
    // refresh but does not hold this release.
    assign release_ask[bank] = release_write | release_waiting;
    assign release_seen      = (release_answered | (release_asked & ~refresh_open)) &
                               status_loaded & ~status_word[2 + bank];

    always_ff @(posedge apb_clk) begin
      if (apb_rst) begin
        committed        <= 1'b0;
        releasing        <= 1'b0;
        release_count    <= '0;
        release_waiting  <= 1'b0;
        release_asked    <= 1'b0;
        release_answered <= 1'b0;
      end else if (commit_write) begin
        committed <= 1'b1;
      end else if (release_write) begin
        committed        <= 1'b0;
        releasing        <= 1'b1;
        release_count    <= '0;
        release_waiting  <= ~refresh_step;
        release_asked    <= refresh_step;
        release_answered <= 1'b0;
      end else if (releasing) begin
        if (release_waiting && refresh_step) begin
          release_waiting <= 1'b0;
          release_asked   <= 1'b1;
        end
        if (release_asked && !refresh_open)
          release_answered <= 1'b1;
        if (release_count == 3'(RELEASE_CYCLES - 1)) begin
          if (core_in_reset || release_seen) begin
            releasing        <= 1'b0;
            release_waiting  <= 1'b0;
            release_asked    <= 1'b0;
            release_answered <= 1'b0;
          end
        end else begin
          release_count <= release_count + 3'd1;
        end
      end
    end

    assign bank_commit[bank] = committed;

    // The gate opens for an accepted field write and throughout an APB reset,
    // so that every field register sees its synchronous reset.
    clock_gate u_bank_gate (
      .clk         (apb_clk),
      .enable      (field_write | apb_rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // configuration fields
    always_ff @(posedge bank_clk) begin
      if (apb_rst) begin
        prbs           <= '0;
        crb0           <= '0;
        slot           <= '0;
        first_symbol   <= '0;
        two_symbols    <= 1'b0;
        two_identities <= 1'b0;
        low_papr       <= 1'b0;
        two_rounds     <= 1'b0;
        nid0_scid0     <= '0;
        nid0_scid1     <= '0;
        nid1_scid0     <= '0;
        nid1_scid1     <= '0;
        nscid          <= '0;
        layer_mask     <= '0;
        lane_mask      <= '0;
        coef0          <= '0;
        coef1          <= '0;
        coef2          <= '0;
        threshold      <= '0;
      end else if (field_write) begin
        case (offset)
          OFFSET_CARRIER: begin
            prbs <= apb_wdata[8:0];
            crb0 <= apb_wdata[24:16];
          end
          OFFSET_SLOT: begin
            slot           <= apb_wdata[7:0];
            first_symbol   <= apb_wdata[11:8];
            two_symbols    <= apb_wdata[16];
            two_identities <= apb_wdata[17];
            low_papr       <= apb_wdata[18];
            two_rounds     <= apb_wdata[19];
          end
          OFFSET_NID0: begin
            nid0_scid0 <= apb_wdata[15:0];
            nid0_scid1 <= apb_wdata[31:16];
          end
          OFFSET_NID1: begin
            nid1_scid0 <= apb_wdata[15:0];
            nid1_scid1 <= apb_wdata[31:16];
          end
          OFFSET_SCID: nscid <= apb_wdata[1:0];
          OFFSET_MASK: begin
            layer_mask <= apb_wdata[15:0];
            lane_mask  <= apb_wdata[16 +: LANES];
          end
          OFFSET_COEF: begin
            coef0 <= apb_wdata[9:0];
            coef1 <= apb_wdata[19:10];
            coef2 <= apb_wdata[29:20];
          end
          OFFSET_THRESHOLD: threshold <= apb_wdata[15:0];
          default: ;
        endcase
      end
    end

    // drive the bank to the core
    always_comb begin
      bank_cfg[bank]                = '0;
      bank_cfg[bank].prbs           = prbs;
      bank_cfg[bank].crb0           = crb0;
      bank_cfg[bank].slot           = slot;
      bank_cfg[bank].first_symbol   = first_symbol;
      bank_cfg[bank].two_symbols    = two_symbols;
      bank_cfg[bank].two_identities = two_identities;
      bank_cfg[bank].low_papr       = low_papr;
      bank_cfg[bank].two_rounds     = two_rounds;
      bank_cfg[bank].nid0_scid0     = nid0_scid0;
      bank_cfg[bank].nid0_scid1     = nid0_scid1;
      bank_cfg[bank].nid1_scid0     = nid1_scid0;
      bank_cfg[bank].nid1_scid1     = nid1_scid1;
      bank_cfg[bank].nscid          = nscid;
      bank_cfg[bank].layer_mask     = layer_mask;
      bank_cfg[bank].lane_mask      = 5'(lane_mask);
      bank_cfg[bank].coef0          = coef0;
      bank_cfg[bank].coef1          = coef1;
      bank_cfg[bank].coef2          = coef2;
      bank_cfg[bank].threshold      = threshold;
    end

    // read this bank
    always_comb begin
      bank_rdata[bank] = '0;
      case (offset)
        OFFSET_CARRIER:   bank_rdata[bank] = {7'd0, crb0, 7'd0, prbs};
        OFFSET_SLOT:      bank_rdata[bank] = {12'd0, two_rounds, low_papr, two_identities,
                                              two_symbols, 4'd0, first_symbol, slot};
        OFFSET_NID0:      bank_rdata[bank] = {nid0_scid1, nid0_scid0};
        OFFSET_NID1:      bank_rdata[bank] = {nid1_scid1, nid1_scid0};
        OFFSET_SCID:      bank_rdata[bank] = {30'd0, nscid};
        OFFSET_MASK:      bank_rdata[bank] = {11'd0, 5'(lane_mask), layer_mask};
        OFFSET_COEF:      bank_rdata[bank] = {2'd0, coef2, coef1, coef0};
        OFFSET_THRESHOLD: bank_rdata[bank] = {16'd0, threshold};
        OFFSET_CTRL:      bank_rdata[bank] = {30'd0, releasing, committed};
        default:          bank_rdata[bank] = '0;
      endcase
    end
  end

  // response
  logic mapped;
  logic error;

  assign mapped = (|bank_hit) | status_hit | core_status_hit | params_hit;
  assign error  = !mapped || (|bank_error) || (!apb_write && core_status_hit && core_in_reset);

  assign apb_slverr = access & error;

  always_comb begin
    apb_rdata = '0;
    if (read_access && !error) begin
      if (bank_hit[0])
        apb_rdata = bank_rdata[0];
      else if (bank_hit[1])
        apb_rdata = bank_rdata[1];
      else if (status_hit)
        apb_rdata = {31'd0, core_in_reset};
      else if (core_status_hit)
        apb_rdata = {28'd0, status_word};
      else if (params_hit)
        apb_rdata = 32'(LANES);
    end
  end

endmodule
