// =============================================================================
// reset_synchronizer.v: asynchronous assert, synchronous release
// =============================================================================

module reset_synchronizer (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire sync_rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan takes the reset straight from the pad, so the chains control it
  assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
