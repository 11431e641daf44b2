module ptm_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic test_mode,
  output logic reset
);

  // assertion is synchronized too, so every output of the domain moves on a clock edge
  logic stage1;
  logic stage2;
  logic reset_q;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_async;
    stage2 <= stage1;
    reset_q <= ~stage2 & ~test_mode;
  end

  assign reset = reset_q;

endmodule
