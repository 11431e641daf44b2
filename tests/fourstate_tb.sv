`timescale 1ns/1ps

module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 12;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int RESET_ACTS = 3;
  localparam int KNOWN_AFTER_RELEASE = 4;
  localparam int WIDTH_WORDS = 1;
  localparam int HEIGHT_LINES = 16;
  localparam int TIMEOUT_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;

  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;

  logic [3:0]   req_valid = '0;
  wire  [3:0]   req_ready;
  logic [1:0]   req_octave = '0;
  logic [8:0]   req_col = '0;
  logic [7:0]   req_row = '0;
  logic [3:0]   req_last = '0;
  wire  [3:0]   rsp_valid;
  logic [3:0]   rsp_ready = '1;
  wire  [127:0] rsp_data [4];
  wire  [3:0]   rsp_last;
  wire  [3:0]   rsp_error;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  // clocks at 909 ps and 2.5 ns
  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  always #1.25 hclk = ~hclk;

  ptm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .rd0_req_valid  (req_valid[0]),
    .rd0_req_ready  (req_ready[0]),
    .rd0_req_octave (req_octave),
    .rd0_req_col    (req_col),
    .rd0_req_row    (req_row),
    .rd0_req_last   (req_last[0]),
    .rd0_rsp_valid  (rsp_valid[0]),
    .rd0_rsp_ready  (rsp_ready[0]),
    .rd0_rsp_data   (rsp_data[0]),
    .rd0_rsp_last   (rsp_last[0]),
    .rd0_rsp_error  (rsp_error[0]),
    .rd1_req_valid  (req_valid[1]),
    .rd1_req_ready  (req_ready[1]),
    .rd1_req_octave (req_octave),
    .rd1_req_col    (req_col),
    .rd1_req_row    (req_row),
    .rd1_req_last   (req_last[1]),
    .rd1_rsp_valid  (rsp_valid[1]),
    .rd1_rsp_ready  (rsp_ready[1]),
    .rd1_rsp_data   (rsp_data[1]),
    .rd1_rsp_last   (rsp_last[1]),
    .rd1_rsp_error  (rsp_error[1]),
    .rd2_req_valid  (req_valid[2]),
    .rd2_req_ready  (req_ready[2]),
    .rd2_req_octave (req_octave),
    .rd2_req_col    (req_col),
    .rd2_req_row    (req_row),
    .rd2_req_last   (req_last[2]),
    .rd2_rsp_valid  (rsp_valid[2]),
    .rd2_rsp_ready  (rsp_ready[2]),
    .rd2_rsp_data   (rsp_data[2]),
    .rd2_rsp_last   (rsp_last[2]),
    .rd2_rsp_error  (rsp_error[2]),
    .rd3_req_valid  (req_valid[3]),
    .rd3_req_ready  (req_ready[3]),
    .rd3_req_octave (req_octave),
    .rd3_req_col    (req_col),
    .rd3_req_row    (req_row),
    .rd3_req_last   (req_last[3]),
    .rd3_rsp_valid  (rsp_valid[3]),
    .rd3_rsp_ready  (rsp_ready[3]),
    .rd3_rsp_data   (rsp_data[3]),
    .rd3_rsp_last   (rsp_last[3]),
    .rd3_rsp_error  (rsp_error[3]),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // results
  int failures = 0;
  int core_edges = 0;
  int bus_edges = 0;
  int core_release_edge = -1;
  int bus_release_edge = -1;
  int core_checked = 0;
  int bus_checked = 0;
  string reported [$];

  // one message a signal and rule, the first time it breaks
  task automatic fail(input string key, input string message);
    failures++;
    foreach (reported[i]) begin
      if (reported[i] == key)
        return;
    end
    reported.push_back(key);
    $display("fourstate: FAIL %s", message);
  endtask

  task automatic expect_known(input string name, input logic [31:0] value, input int width, input string when);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        fail({name, " known"}, $sformatf("%s bit %0d is %b %s", name, i, value[i], when));
        return;
      end
    end
  endtask

  task automatic expect_low(input string name, input logic value, input string when);
    if (value !== 1'b0)
      fail({name, " low"}, $sformatf("%s is %b in reset, %s", name, value, when));
  endtask

  always @(posedge clk)
    core_edges++;

  always @(posedge hclk)
    bus_edges++;

  // core outputs, sampled in mid-cycle
  always @(negedge clk) begin
    string when;
    when = $sformatf("at clk edge %0d", core_edges);
    if (core_release_edge < 0 && core_edges >= RESET_ACTS) begin
      expect_low("s_axis_tready", s_axis_tready, when);
      for (int p = 0; p < 4; p++) begin
        expect_low($sformatf("rd%0d_req_ready", p), req_ready[p], when);
        expect_low($sformatf("rd%0d_rsp_valid", p), rsp_valid[p], when);
      end
    end
    if (core_release_edge >= 0 && core_edges >= core_release_edge + KNOWN_AFTER_RELEASE) begin
      when = $sformatf("at clk edge %0d, %0d after release", core_edges, core_edges - core_release_edge);
      expect_known("s_axis_tready", s_axis_tready, 1, when);
      for (int p = 0; p < 4; p++) begin
        expect_known($sformatf("rd%0d_req_ready", p), req_ready[p], 1, when);
        expect_known($sformatf("rd%0d_rsp_valid", p), rsp_valid[p], 1, when);
        expect_known($sformatf("rd%0d_rsp_last", p), rsp_last[p], 1, when);
        expect_known($sformatf("rd%0d_rsp_error", p), rsp_error[p], 1, when);
      end
      core_checked++;
    end
  end

  // register side outputs
  always @(negedge hclk) begin
    string when;
    when = $sformatf("at hclk edge %0d", bus_edges);
    if (bus_release_edge < 0 && bus_edges >= 1) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout reset", $sformatf("hreadyout is %b in reset, %s", hreadyout, when));
      if (hrdata !== 32'd0)
        fail("hrdata reset", $sformatf("hrdata is %h in reset, %s", hrdata, when));
    end
    if (bus_release_edge >= 0) begin
      when = $sformatf("at hclk edge %0d, %0d after release", bus_edges, bus_edges - bus_release_edge);
      expect_known("hreadyout", hreadyout, 1, when);
      expect_known("hresp", hresp, 1, when);
      expect_known("irq", irq, 1, when);
      expect_known("hrdata", hrdata, 32, when);
      bus_checked++;
    end
  end

  // ahb-lite transfers, one at a time
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    @(negedge hclk);
    read_data = hrdata;
    @(posedge hclk);
    #0.2;
    hwdata = 32'd0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  task automatic timed_out(input string what);
    fail({"timeout ", what}, {"timeout: ", what});
    finish();
  endtask

  task automatic finish();
    if (failures == 0 && core_checked > 0 && bus_checked > 0)
      $display("fourstate: PASS, %0d clk and %0d hclk cycles checked", core_checked, bus_checked);
    else
      $display("fourstate: FAIL, %0d failures, %0d clk and %0d hclk cycles checked", failures, core_checked, bus_checked);
    $finish;
  endtask

  // stimulus
  initial begin
    logic [31:0] value;
    int waited;

    repeat (BUS_RESET_CYCLES) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    bus_release_edge = bus_edges;

    // rst_n rises away from the clk edges, as an asynchronous reset does
    while (core_edges < CORE_RESET_CYCLES)
      @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    core_release_edge = core_edges;

    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES)
        timed_out("s_axis_tready never rose after the core reset");
    end
    $display("fourstate: s_axis_tready rose %0d clk cycles after rst_n", core_edges - core_release_edge);

    // configuration
    ahb_write(12'h004, WIDTH_WORDS);
    ahb_write(12'h008, HEIGHT_LINES);
    ahb_write(12'h000, 32'h1);
    waited = 0;
    do begin
      ahb_read(12'h014, value);
      waited++;
      if (waited > TIMEOUT_CYCLES / 4)
        timed_out("STATUS never showed the configuration applied");
    end while (value[4] !== 1'b0 || value[3] !== 1'b1);
    $display("fourstate: STATUS 0x%08h after %0d reads", value, waited);

    // one frame, one beat a line
    for (int line = 0; line < HEIGHT_LINES; line++) begin
      @(posedge clk);
      #0.2;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {8{8'(16 * line + 3)}};
      s_axis_tuser = line == 0;
      s_axis_tlast = 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > TIMEOUT_CYCLES)
          timed_out($sformatf("line %0d of the frame was never taken", line));
      end while (s_axis_tready !== 1'b1);
      #0.2;
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = '0;
    end

    // one window on port 0
    @(posedge clk);
    #0.2;
    req_valid[0] = 1'b1;
    req_octave = 2'd0;
    req_col = 9'd0;
    req_row = 8'd0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES)
        timed_out("the read request was never taken");
    end while (req_ready[0] !== 1'b1);
    #0.2;
    req_valid[0] = 1'b0;

    for (int row = 0; row < 8; row++) begin
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > TIMEOUT_CYCLES)
          timed_out($sformatf("response row %0d never came", row));
      end while (rsp_valid[0] !== 1'b1);
      if (rsp_last[0] !== (row == 7))
        fail("rsp_last order", $sformatf("rd0_rsp_last is %b on response row %0d", rsp_last[0], row));
      if (rsp_error[0] !== 1'b0)
        fail("rsp_error value", $sformatf("rd0_rsp_error is %b on response row %0d", rsp_error[0], row));
    end
    $display("fourstate: window of 8 rows on rd0 ended at clk edge %0d", core_edges);

    // registers after the frame
    repeat (64) @(posedge clk);
    ahb_read(12'h010, value);
    $display("fourstate: IRQ_STATUS 0x%08h", value);
    ahb_read(12'h018, value);
    $display("fourstate: FRAME_COUNT 0x%08h", value);
    ahb_read(12'h020, value);
    ahb_read(12'h040, value);
    repeat (16) @(posedge clk);
    finish();
  end

  initial begin
    #(TIMEOUT_CYCLES * 10.0);
    timed_out("the run did not end");
  end

endmodule
