module ptm_ahb_regs (
  input  logic                                hclk,
  input  logic                                hresetn,
  input  logic                                test_mode,

  input  logic                                hsel,
  input  logic [11:0]                         haddr,
  input  logic [1:0]                          htrans,
  input  logic                                hwrite,
  input  logic [2:0]                          hsize,
  input  logic [31:0]                         hwdata,
  input  logic                                hready,
  output logic                                hreadyout,
  output logic                                hresp,
  output logic [31:0]                         hrdata,
  output logic                                irq,

  output logic                                config_req,
  input  logic                                config_ack,
  input  logic                                config_want,
  output logic                                config_enable,
  output logic [3:0]                          config_port_hold,
  output logic [6:0]                          config_width,
  output logic [10:0]                         config_height,

  input  logic                                status_req,
  output logic                                status_ack,
  input  logic [ptm_pkg::PORTS-1:0][31:0]     status_grant,
  input  logic [ptm_pkg::PORTS-1:0][31:0]     status_stall,
  input  logic [ptm_pkg::OCTAVES-1:0][11:0]   status_rows,
  input  logic [15:0]                         status_frame_count,
  input  logic [3:0]                          status_flags,
  input  logic [3:0]                          status_events
);

endmodule
