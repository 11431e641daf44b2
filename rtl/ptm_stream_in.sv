module ptm_stream_in (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic        core_ready,
  input  logic [6:0]  cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        cfg_enable,

  output logic        frame_start_request,
  input  logic        frame_restart,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [10:0] beat_row,
  output logic [6:0]  beat_column,
  output logic        beat_row_last,

  output logic        framing_error,
  output logic        overflow
);

endmodule
