// Two-stage synchronizer with a random extra edge

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic        stage1;
  logic        stage2;
  bit          chosen = 1'b0;
  int unsigned state = 32'd1;

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len())
      return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // Only the status loop's crossings (release 1.1's per-bit status crossings)
  // take the extra edge, and only with +model=1.
  // The reset and commit synchronizers keep their exact timing. The path is
  // read in a block without declarations, so that %m names the instance.
  string path;
  int    model = 0;
  int    seed = 1;

  initial begin
    path = $sformatf("%m");
    void'($value$plusargs("model=%d", model));
    void'($value$plusargs("seed=%d", seed));
    chosen = model == 1 && (ends_with(path, "u_apb_regs.g_status_sync[0].u_sync") ||
                            ends_with(path, "u_apb_regs.g_status_sync[1].u_sync") ||
                            ends_with(path, "u_apb_regs.g_status_sync[2].u_sync") ||
                            ends_with(path, "u_apb_regs.g_status_sync[3].u_sync") ||
                            ends_with(path, "u_apb_regs.u_status_toggle_sync") ||
                            ends_with(path, "u_seq_ctrl.u_status_taken_sync") ||
                            ends_with(path, "u_seq_ctrl.u_status_refresh_sync"));

    // seed each instance from its own path
    state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int index = 0; index < path.len(); index++)
      state = (state ^ 32'(path[index])) * 32'h0100_0193;
    if (state == 0)
      state = 32'd1;
    if (chosen)
      $display("sync_2ff %s: random extra edge, seed %0d", path, seed);
  end

  // A changed input resolves to the old value at random, so it takes one
  // more edge. The next edge always takes it, to add one edge at most.
  bit held = 1'b0;

  always @(posedge clk) begin
    bit hold;
    hold = 1'b0;
    if (chosen && !held && d !== stage1) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      hold = state[7];
    end
    held = hold;
    if (!hold)
      stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
