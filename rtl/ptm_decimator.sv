module ptm_decimator (
  input  logic                                clk,
  input  logic                                core_reset,

  input  logic                                beat_valid,
  output logic                                beat_ready,
  input  logic [63:0]                         beat_data,
  input  logic [10:0]                         beat_row,
  input  logic [6:0]                          beat_column,
  input  logic                                beat_row_last,

  input  logic [4:0]                          queue_count,
  output logic [ptm_pkg::OCTAVES-1:0]         word_valid,
  output logic [ptm_pkg::OCTAVES-1:0][63:0]   word_data,
  output logic [ptm_pkg::OCTAVES-1:0][10:0]   word_row,
  output logic [ptm_pkg::OCTAVES-1:0][6:0]    word_column,
  output logic [ptm_pkg::OCTAVES-1:0]         word_row_last,

  output logic                                decimator_idle
);

endmodule
