`timescale 1ns/1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  logic [15:0] pattern [9];
  int          cycles;

  // shift at 100 MHz on both clocks
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  ptm dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .rd0_req_valid  (1'b0),
    .rd0_req_ready  (),
    .rd0_req_octave (2'd0),
    .rd0_req_col    (9'd0),
    .rd0_req_row    (8'd0),
    .rd0_req_last   (1'b0),
    .rd0_rsp_valid  (),
    .rd0_rsp_ready  (1'b1),
    .rd0_rsp_data   (),
    .rd0_rsp_last   (),
    .rd0_rsp_error  (),
    .rd1_req_valid  (1'b0),
    .rd1_req_ready  (),
    .rd1_req_octave (2'd0),
    .rd1_req_col    (9'd0),
    .rd1_req_row    (8'd0),
    .rd1_req_last   (1'b0),
    .rd1_rsp_valid  (),
    .rd1_rsp_ready  (1'b1),
    .rd1_rsp_data   (),
    .rd1_rsp_last   (),
    .rd1_rsp_error  (),
    .rd2_req_valid  (1'b0),
    .rd2_req_ready  (),
    .rd2_req_octave (2'd0),
    .rd2_req_col    (9'd0),
    .rd2_req_row    (8'd0),
    .rd2_req_last   (1'b0),
    .rd2_rsp_valid  (),
    .rd2_rsp_ready  (1'b1),
    .rd2_rsp_data   (),
    .rd2_rsp_last   (),
    .rd2_rsp_error  (),
    .rd3_req_valid  (1'b0),
    .rd3_req_ready  (),
    .rd3_req_octave (2'd0),
    .rd3_req_col    (9'd0),
    .rd3_req_row    (8'd0),
    .rd3_req_last   (1'b0),
    .rd3_rsp_valid  (),
    .rd3_rsp_ready  (1'b1),
    .rd3_rsp_data   (),
    .rd3_rsp_last   (),
    .rd3_rsp_error  (),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (),
    .hresp          (),
    .hrdata         (),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // A 16-bit LFSR for each chain, from its own seed, so that a chain one flop short or long
  // shows mismatches at once, which a plain alternating pattern would not.
  function automatic logic [15:0] advance(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift: FAIL, no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < 9; chain++)
      pattern[chain] = 16'hACE1 + 16'(chain * 4099);

    // One line a cycle: the bits driven in it and scan_out sampled at its end.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 9; chain++)
        scan_in[chain] = pattern[chain][15];
      @(posedge clk);
      #4;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      for (int chain = 0; chain < 9; chain++)
        pattern[chain] = advance(pattern[chain]);
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
