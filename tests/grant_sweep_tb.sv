`timescale 1ns/1ps

// Runs test grant_sweep of the project's testbench with the cycle in which the block counted each
// row of octave 0 as written. The count is the block's own (the one that ROWS_O0 reports), read
// inside the design here, since the sign-off testbench itself never reaches inside the design.
module grant_sweep_tb;

  ptm_tb bench ();

  int rows_marked;

  initial
    rows_marked = 0;

  // sampled at the falling edge, after the count has moved at the rising edge of the cycle
  always @(negedge bench.clk) begin
    int rows;
    rows = int'(bench.dut.rows_written[0]);
    // a frame start clears the count
    while (rows < rows_marked) begin
      rows_marked--;
      bench.line_written_cycle[rows_marked] = -1;
    end
    while (rows_marked < rows && rows_marked < 4096) begin
      bench.line_written_cycle[rows_marked] = bench.cycle;
      rows_marked++;
    end
  end

endmodule
