module ptm_ctrl (
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                test_mode,

  input  logic                                config_req,
  output logic                                config_ack,
  output logic                                config_want,
  input  logic                                config_enable,
  input  logic [3:0]                          config_port_hold,
  input  logic [6:0]                          config_width,
  input  logic [10:0]                         config_height,

  output logic                                status_req,
  input  logic                                status_ack,
  output logic [ptm_pkg::PORTS-1:0][31:0]     status_grant,
  output logic [ptm_pkg::PORTS-1:0][31:0]     status_stall,
  output logic [ptm_pkg::OCTAVES-1:0][11:0]   status_rows,
  output logic [15:0]                         status_frame_count,
  output logic [3:0]                          status_flags,
  output logic [3:0]                          status_events,

  output logic                                core_ready,
  output logic [6:0]                          cfg_width,
  output logic [10:0]                         cfg_height,
  output logic                                cfg_enable,
  output logic [ptm_pkg::PORTS-1:0]           port_hold,

  input  logic                                frame_start_request,
  output logic                                frame_restart,
  output logic                                admit_hold,
  input  logic                                drained,
  input  logic [ptm_pkg::PORTS-1:0]           window_active,
  input  logic [ptm_pkg::PORTS-1:0]           last_admitted,

  input  logic [ptm_pkg::OCTAVES-1:0][11:0]   rows_written,
  input  logic [ptm_pkg::PORTS-1:0]           port_granted,
  input  logic [ptm_pkg::PORTS-1:0]           port_stalled,
  input  logic [ptm_pkg::PORTS-1:0]           read_error,
  input  logic                                framing_error,
  input  logic                                overflow
);

endmodule
