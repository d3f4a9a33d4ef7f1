// Reset synchronizer whose output asserts without a clock edge

// The raw reset clears both stages at once, so the synchronized reset is
// asserted whenever the raw reset is low, whether or not the clock runs, and
// it is released at the second clock edge after the raw reset rises.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
