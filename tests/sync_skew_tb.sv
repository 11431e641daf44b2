`timescale 1ns/1ps

module sync_skew_tb;

  ptm_tb bench ();

  string skew;
  logic want_before;
  logic alive_before;
  int delayed_rises;
  int mismatches;

  // Zero-delay simulation resolves both synchronizers at the same hclk edge. The rise of one
  // of them is held back here by one edge, as a first stage that resolves late would do.
  initial begin
    want_before = 1'b0;
    alive_before = 1'b0;
    delayed_rises = 0;
    mismatches = 0;
    if (!$value$plusargs("skew=%s", skew))
      skew = "";
    if (skew != "want" && skew != "alive") begin
      $display("BENCH FAIL: +skew=want or +skew=alive expected, got '%s'", skew);
      $finish;
    end
    $display("skew: rise of config_%s_sync delayed by one hclk edge", skew);
  end

  always @(posedge bench.hclk) begin
    want_before <= bench.dut.u_regs.u_config_want_sync.stage2;
    alive_before <= bench.dut.u_regs.u_config_alive_sync.stage2;
  end

  // A continuous force of an expression does not follow its operands in this simulator, so
  // the delayed level is forced again as a constant 10 ps after every edge, once the
  // synchronizer has moved. Every reader of the level is a register on hclk.
  always @(posedge bench.hclk) begin
    #0.01;
    if (skew == "want") begin
      if (bench.dut.u_regs.u_config_want_sync.stage2 & want_before)
        force bench.dut.u_regs.u_config_want_sync.sync_out = 1'b1;
      else
        force bench.dut.u_regs.u_config_want_sync.sync_out = 1'b0;
    end else begin
      if (bench.dut.u_regs.u_config_alive_sync.stage2 & alive_before)
        force bench.dut.u_regs.u_config_alive_sync.sync_out = 1'b1;
      else
        force bench.dut.u_regs.u_config_alive_sync.sync_out = 1'b0;
    end
  end

  // the register side must see the delayed level, and the delay must have acted
  always @(negedge bench.hclk) begin
    logic level;
    logic earlier;
    logic seen;
    if (skew == "want") begin
      level = bench.dut.u_regs.u_config_want_sync.stage2;
      earlier = want_before;
      seen = bench.dut.u_regs.config_want_sync;
    end else begin
      level = bench.dut.u_regs.u_config_alive_sync.stage2;
      earlier = alive_before;
      seen = bench.dut.u_regs.config_alive_sync;
    end
    if (seen !== (level & earlier))
      mismatches++;
    if (level && !earlier)
      delayed_rises++;
  end

  final begin
    $display("skew: %0d rises of config_%s_sync delayed, %0d edges without the delayed level", delayed_rises, skew, mismatches);
    if (mismatches != 0)
      $display("BENCH FAIL: the register side did not see the delayed config_%s_sync at %0d edges", skew, mismatches);
    else if (delayed_rises == 0)
      $display("BENCH FAIL: config_%s_sync never rose, so no delay was applied", skew);
  end

endmodule
