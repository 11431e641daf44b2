module ptm_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset
);

  // assertion is synchronized too, so every output of the domain moves on a clock edge
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_async;
    stage2 <= stage1;
  end

  // the reset leaves the second stage without a further register, so that the gated ready
  // outputs are low at the third edge after rst_n falls
  assign reset = ~stage2 & ~test_mode;

endmodule
