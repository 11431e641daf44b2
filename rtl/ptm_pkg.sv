package ptm_pkg;

  // sizes
  localparam int PORTS = 4;
  localparam int BANKS = 16;
  localparam int OCTAVES = 4;
  localparam int LANES = 2 * PORTS;
  localparam int WORD_BITS = 64;
  localparam int ADDR_BITS = 8;
  localparam int MAX_WIDTH_WORDS = 120;
  localparam int WIDTH_BITS = 7;
  localparam int HEIGHT_BITS = 11;
  localparam int ROW_COUNT_BITS = 12;
  localparam int TILE_ROW_BITS = 8;
  localparam int COL_BITS = 9;
  localparam int WRITE_QUEUE_DEPTH = 16;

  // halo depth in pixel columns, 2 to 8
  localparam int HALO_COLS = 4;

  // response rows a port may have granted and not yet taken
  localparam int RESPONSE_DEPTH = 8;

  // read lane of a port: 0 window, 1 parent
  localparam int WINDOW_LANE = 0;
  localparam int PARENT_LANE = 1;

  // per-row control of one lane, from the generator to the crossbar and alignment
  typedef struct packed {
    logic [7:0] pixels;
    logic [1:0] shift;
    logic       left_odd;
    logic       halo;
    logic [2:0] halo_offset;
  } lane_control_t;

  typedef struct packed {
    logic                error;
    lane_control_t [1:0] lane;
  } row_control_t;

  // band layout of each octave in every bank
  // packed tables, octave 0 in the low byte
  localparam logic [4*8-1:0] BAND_BASE = {8'd210, 8'd180, 8'd120, 8'd0};
  localparam logic [4*8-1:0] BAND_HALF = {8'd8, 8'd15, 8'd30, 8'd60};

  // octave 0 turns by four pairs in its second band half, so that a window and
  // its parent are always four pairs apart and ports on different tile rows
  // keep disjoint pairs (grant figures of the reference model)
  function automatic logic [3:0] bank_of(input logic [1:0] octave, input logic [3:0] band_row, input logic word_parity);
    logic [2:0] low;
    if (octave == 2'd0)
      low = band_row[2:0] + 3'd2 + {band_row[3], 2'b00};
    else
      low = band_row[2:0] + {octave, 1'b0};
    return {word_parity, low};
  endfunction

  function automatic logic [7:0] address_of(input logic [1:0] octave, input logic band_half, input logic [5:0] word_pair);
    logic [7:0] offset;
    offset = band_half ? BAND_HALF[octave*8 +: 8] : 8'd0;
    return BAND_BASE[octave*8 +: 8] + offset + {2'b00, word_pair};
  endfunction

endpackage
