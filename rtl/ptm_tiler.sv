module ptm_tiler (
  input  logic                                                    clk,
  input  logic                                                    core_reset,
  input  logic                                                    frame_restart,

  input  logic [ptm_pkg::OCTAVES-1:0]                             word_valid,
  input  logic [ptm_pkg::OCTAVES-1:0][63:0]                       word_data,
  input  logic [ptm_pkg::OCTAVES-1:0][10:0]                       word_row,
  input  logic [ptm_pkg::OCTAVES-1:0][6:0]                        word_column,
  input  logic [ptm_pkg::OCTAVES-1:0]                             word_row_last,
  output logic [4:0]                                              queue_count,
  input  logic                                                    decimator_idle,

  output logic [1:0]                                              wr_valid,
  output logic [1:0][3:0]                                         wr_bank,
  output logic [1:0][7:0]                                         wr_addr,
  output logic [1:0][63:0]                                        wr_data,
  input  logic [1:0]                                              wr_grant,

  output logic [ptm_pkg::OCTAVES-1:0][11:0]                       rows_written,
  output logic [ptm_pkg::OCTAVES-1:0][7:0]                        tile_retired,
  input  logic [ptm_pkg::PORTS-1:0][ptm_pkg::OCTAVES-1:0][1:0]    half_busy,

  output logic                                                    drained
);

endmodule
