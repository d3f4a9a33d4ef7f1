// Estimate output

module est_out #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         gate_en,
  input  logic                         drain_start,
  input  logic [LANES-1:0]             job_lanes,
  input  logic [5:0]                   job_nest,
  input  logic                         job_two_identities,
  input  logic [4:0]                   job_chunk,
  input  logic [3:0]                   job_tag,
  input  logic                         job_error,
  output logic [LANES-1:0]             drain_rd,
  output logic [7:0]                   drain_addr,
  input  logic [LANES-1:0][127:0]      drain_data,
  output logic                         est_valid,
  input  logic                         est_ready,
  output logic [127:0]                 est_data,
  output logic                         est_last,
  output logic                         est_error,
  output logic [4:0]                   est_chunk,
  output logic [3:0]                   est_tag,
  output logic [2:0]                   est_lane,
  output logic [5:0]                   est_n,
  output logic                         est_identity,
  output logic                         est_comb,
  output logic                         drain_finished
);

  // The output register and the buffer hold every beat that is issued
  localparam int BUFFER_DEPTH = 4;
  localparam int CREDITS = BUFFER_DEPTH + 1;

  typedef struct packed {
    logic [2:0] lane;
    logic [5:0] n;
    logic       identity;
    logic       comb;
    logic       last;
    logic       zero;
  } side_t;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   lane;
    logic [5:0]   n;
    logic         identity;
    logic         comb;
    logic         last;
  } beat_t;

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (gate_en),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Active lanes in drain order
  logic [2:0] first_lane;
  logic [2:0] final_lane;
  logic [2:0] lane;
  logic [2:0] next_lane;

  always_comb begin
    first_lane = '0;
    final_lane = '0;
    next_lane  = '0;
    for (int index = LANES - 1; index >= 0; index--) begin
      if (job_lanes[index]) begin
        first_lane = 3'(index);
        if (3'(index) > lane) begin
          next_lane = 3'(index);
        end
      end
    end
    for (int index = 0; index < LANES; index++) begin
      if (job_lanes[index]) begin
        final_lane = 3'(index);
      end
    end
  end

  // Walk n, then active lanes, then identities, then combs
  logic       issuing;
  logic       zero_mode;
  logic [5:0] n;
  logic       identity;
  logic       comb;
  logic [2:0] outstanding;
  logic       issue;
  logic       issue_last;
  logic       accept;

  assign accept     = est_valid & est_ready;
  assign issue      = issuing && (outstanding < 3'(CREDITS));
  assign issue_last = zero_mode || ((n == job_nest - 6'd1) && (lane == final_lane)
                                    && (identity == job_two_identities) && comb);

  always_ff @(posedge out_clk) begin
    if (rst) begin
      issuing   <= 1'b0;
      zero_mode <= 1'b0;
      n         <= '0;
      lane      <= '0;
      identity  <= 1'b0;
      comb      <= 1'b0;
    end else if (drain_start) begin
      issuing   <= 1'b1;
      zero_mode <= (job_lanes == '0);
      n         <= '0;
      lane      <= first_lane;
      identity  <= 1'b0;
      comb      <= 1'b0;
    end else if (issue) begin
      if (issue_last) begin
        issuing <= 1'b0;
      end else if (!comb) begin
        comb <= 1'b1;
      end else begin
        comb <= 1'b0;
        if (job_two_identities && !identity) begin
          identity <= 1'b1;
        end else begin
          identity <= 1'b0;
          if (lane == final_lane) begin
            lane <= first_lane;
            n    <= n + 6'd1;
          end else begin
            lane <= next_lane;
          end
        end
      end
    end
  end

  // Count beats from issue until they leave the port
  always_ff @(posedge out_clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, accept};
    end
  end

  // Read the tap word, due two cycles after drain_rd
  side_t read_side;
  side_t side [3];
  logic  side_valid [3];

  assign read_side = '{lane: lane, n: n, identity: identity, comb: comb, last: issue_last,
                       zero: zero_mode};

  always_ff @(posedge out_clk) begin
    if (rst) begin
      drain_rd      <= '0;
      side_valid[0] <= 1'b0;
      side_valid[1] <= 1'b0;
      side_valid[2] <= 1'b0;
    end else begin
      for (int index = 0; index < LANES; index++) begin
        drain_rd[index] <= issue && !zero_mode && (lane == 3'(index));
      end
      side_valid[0] <= issue;
      side_valid[1] <= side_valid[0];
      side_valid[2] <= side_valid[1];
    end
  end

  always_ff @(posedge out_clk) begin
    if (issue) begin
      drain_addr <= 8'({identity, comb} * 8'd48) + {2'd0, n};
      side[0]    <= read_side;
    end
    side[1] <= side[0];
    side[2] <= side[1];
  end

  // Pick the lane's word, or zero for the beat of an empty job
  beat_t      incoming;
  logic [127:0] lane_word;

  always_comb begin
    lane_word = '0;
    for (int index = 0; index < LANES; index++) begin
      if (side[2].lane == 3'(index)) begin
        lane_word = drain_data[index];
      end
    end
    incoming = '{data: side[2].zero ? '0 : lane_word, lane: side[2].lane, n: side[2].n,
                 identity: side[2].identity, comb: side[2].comb, last: side[2].last};
  end

  // Buffer behind the output register. Every incoming beat is written at the
  // write pointer, which moves only when the beat stays there, so est_ready
  // reaches the pointers and the output register but not the buffer.
  beat_t      buffer [BUFFER_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] buffer_count;
  logic       out_free;
  logic       from_buffer;
  logic       push;
  logic       pop;
  beat_t      out_beat;

  assign out_free    = ~out_valid | est_ready;
  assign from_buffer = (buffer_count != '0);
  assign pop         = out_free & from_buffer;
  assign push        = side_valid[2] & ~(out_free & ~from_buffer);

  always_ff @(posedge out_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      buffer_count  <= buffer_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge out_clk) begin
    if (side_valid[2]) begin
      buffer[write_pointer] <= incoming;
    end
  end

  // Output register at the east edge
  // The port's valid is low in every cycle of the core reset, including the
  // first, before this register is cleared at the next edge of its clock.
  logic out_valid;

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= from_buffer | side_valid[2];
    end
  end

  assign est_valid = out_valid & ~rst;

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_beat <= '0;
    end else if (out_free && (from_buffer || side_valid[2])) begin
      out_beat <= from_buffer ? buffer[read_pointer] : incoming;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      est_chunk <= '0;
      est_tag   <= '0;
      est_error <= 1'b0;
    end else if (drain_start) begin
      est_chunk <= job_chunk;
      est_tag   <= job_tag;
      est_error <= job_error;
    end
  end

  assign est_data       = out_beat.data;
  assign est_lane       = out_beat.lane;
  assign est_n          = out_beat.n;
  assign est_identity   = out_beat.identity;
  assign est_comb       = out_beat.comb;
  assign est_last       = out_beat.last;
  assign drain_finished = accept & out_beat.last;

endmodule
