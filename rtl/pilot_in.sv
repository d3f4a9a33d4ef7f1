// Pilot input register

module pilot_in #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    pilot_valid,
  output logic                    pilot_ready,
  input  logic [32*LANES-1:0]     pilot_data,
  input  logic                    pilot_last,
  input  logic                    seq_idle,
  input  logic                    accept_allowed,
  input  logic                    job_empty,
  input  logic [7:0]              job_k_last,
  input  logic                    job_two_symbols,
  output logic                    job_accept,
  output logic                    load_done,
  output logic                    length_error,
  output logic                    ld_valid,
  output logic [LANES-1:0][31:0]  ld_data,
  output logic                    ld_sym,
  output logic [7:0]              ld_k
);

  logic accept;
  logic loading;
  logic ready;

  assign accept     = pilot_valid & pilot_ready;
  assign job_accept = accept & ~loading;

  // Ready follows the handshake during a load and the sequencer otherwise.
  // The port's ready is low in every cycle of the core reset, including the
  // first, before this register is cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready   <= 1'b0;
      loading <= 1'b0;
    end else if (accept && pilot_last) begin
      ready   <= 1'b0;
      loading <= 1'b0;
    end else if (accept || loading) begin
      ready   <= 1'b1;
      loading <= 1'b1;
    end else begin
      ready <= seq_idle & accept_allowed;
    end
  end

  assign pilot_ready = ready & ~rst;

  // The beat is known only in the cycle it is taken, so this gate follows the
  // port handshake itself. The enable path is the pilot input budget.
  logic                   input_clk;
  logic                   input_enable;
  logic [32*LANES-1:0]    beat_data;
  logic                   beat_last;
  logic                   beat_valid;
  logic                   beat_first;

  assign input_enable = accept | rst;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= pilot_data;
    beat_last <= pilot_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_first <= job_accept;
    end
  end

  // Count the job's REs, then fill or drop against 12 P S
  logic [7:0] k_count;
  logic       sym_count;
  logic       complete;
  logic       filling;
  logic [7:0] current_k;
  logic       current_sym;
  logic       current_complete;
  logic       final_re;
  logic       emit;

  assign current_k        = beat_first ? 8'd0 : k_count;
  assign current_sym      = beat_first ? 1'b0 : sym_count;
  assign current_complete = beat_first ? 1'b0 : complete;

  // A chunk has at least 12 REs a symbol, so the first RE is never the last one
  // and the limits, which arrive a cycle after it, are not yet needed.
  assign final_re = ~beat_first & (current_k == job_k_last) & (current_sym == job_two_symbols);
  assign emit     = (beat_valid & ~job_empty & ~current_complete) | filling;

  always_ff @(posedge clk) begin
    if (rst) begin
      k_count      <= '0;
      sym_count    <= 1'b0;
      complete     <= 1'b0;
      filling      <= 1'b0;
      load_done    <= 1'b0;
      length_error <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (beat_first) begin
        length_error <= 1'b0;
        complete     <= 1'b0;
      end

      // step the subcarrier and symbol
      if (emit) begin
        if (final_re) begin
          complete <= 1'b1;
          filling  <= 1'b0;
          k_count  <= '0;
          if (filling || beat_last) begin
            load_done <= 1'b1;
          end
        end else if (!beat_first && current_k == job_k_last) begin
          k_count   <= '0;
          sym_count <= 1'b1;
        end else begin
          k_count   <= current_k + 8'd1;
          sym_count <= current_sym;
        end
      end

      // close the load on pilot_last
      if (beat_valid && beat_last) begin
        if (job_empty) begin
          load_done <= 1'b1;
        end else if (current_complete) begin
          load_done    <= 1'b1;
          length_error <= 1'b1;
        end else if (!final_re) begin
          filling      <= 1'b1;
          length_error <= 1'b1;
        end
      end else if (beat_valid && current_complete && !job_empty) begin
        length_error <= 1'b1;
      end
    end
  end

  // Lane outputs
  logic output_clk;
  logic output_enable;

  assign output_enable = beat_valid | filling | rst;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= emit;
    end
  end

  always_ff @(posedge output_clk) begin
    ld_sym <= current_sym;
    ld_k   <= current_k;
    for (int lane = 0; lane < LANES; lane++) begin
      ld_data[lane] <= filling ? 32'd0 : beat_data[32*lane +: 32];
    end
  end

endmodule
