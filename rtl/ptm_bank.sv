module ptm_bank
  import ptm_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_mode,

  input  logic                 command_enable,
  input  logic                 command_write,
  input  logic [ADDR_BITS-1:0] command_address,
  input  logic [2:0]           command_lane,
  input  logic [WORD_BITS-1:0] write_data,

  output logic                 read_valid,
  output logic [2:0]           read_lane,
  output logic [WORD_BITS-1:0] read_data
);

  // registers at the macro pins
  logic                 enable_q;
  logic                 write_q;
  logic [ADDR_BITS-1:0] address_q;
  logic [2:0]           lane_q;
  logic [WORD_BITS-1:0] write_data_q;
  logic                 write_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= command_enable;
      write_q <= command_enable & command_write;
    end
  end

  always_ff @(posedge clk) begin
    if (command_enable) begin
      address_q <= command_address;
      lane_q <= command_lane;
    end
  end

  ptm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (command_enable & command_write),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // macro
  logic [WORD_BITS-1:0] sram_data;

  ptm_sram u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (sram_data)
  );

  // read data capture
  // The macro drives unknown data after a cycle without access, so the capture loads only
  // in the cycle after a read.
  logic       reading_q;
  logic [2:0] reading_lane;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      reading_q <= enable_q & ~write_q;
      read_valid <= reading_q;
    end
  end

  always_ff @(posedge clk) begin
    reading_lane <= lane_q;
    read_lane <= reading_lane;
    if (reading_q) begin
      read_data <= sram_data;
    end
  end

endmodule
