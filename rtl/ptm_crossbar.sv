module ptm_crossbar
  import ptm_pkg::*;
(
  input  logic                              clk,

  input  logic [BANKS-1:0]                  read_valid,
  input  logic [BANKS-1:0][2:0]             read_lane,
  input  logic [BANKS-1:0][WORD_BITS-1:0]   read_data,
  input  logic [LANES-1:0][1:0]             lane_shift,
  input  logic [LANES-1:0]                  lane_left_odd,

  output logic [LANES-1:0][WORD_BITS-1:0]   lane_data
);

  localparam int CHANNELS = 2;
  localparam int CHANNEL_PAIRS = BANKS / 2 / CHANNELS;

  // first level in each channel: pair merge and pixel shift of every lane
  // channel 0 (A) holds pairs 0 to 3, channel 1 (B) pairs 4 to 7
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic [LANES-1:0][WORD_BITS-1:0] merged;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      logic [WORD_BITS-1:0]   even_word;
      logic [WORD_BITS-1:0]   odd_word;
      logic [WORD_BITS-1:0]   shifted;

      always_comb begin
        even_word = '0;
        odd_word = '0;
        for (int pair = c * CHANNEL_PAIRS; pair < (c + 1) * CHANNEL_PAIRS; pair++) begin
          if (read_valid[pair] && read_lane[pair] == 3'(lane)) begin
            even_word |= read_data[pair];
          end
          if (read_valid[pair + BANKS / 2] && read_lane[pair + BANKS / 2] == 3'(lane)) begin
            odd_word |= read_data[pair + BANKS / 2];
          end
        end
      end

      // a window row starts at pixel 0 or 4 of its word, a parent row at 0, 2, 4 or 6
      if (lane % 2 == WINDOW_LANE) begin : gen_window
        logic [WORD_BITS+31:0] joined;
        assign joined = lane_left_odd[lane] ? {even_word[31:0], odd_word} : {odd_word[31:0], even_word};
        assign shifted = lane_shift[lane][1] ? joined[32 +: WORD_BITS] : joined[0 +: WORD_BITS];
      end else begin : gen_parent
        logic [WORD_BITS+47:0] joined;
        assign joined = lane_left_odd[lane] ? {even_word[47:0], odd_word} : {odd_word[47:0], even_word};
        assign shifted = joined[16 * lane_shift[lane] +: WORD_BITS];
      end

      always_ff @(posedge clk) begin
        merged[lane] <= shifted;
      end
    end
  end

  // second level, in channel B: a lane reads one pair, so the other channel gives zero
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = channel[0].merged[lane] | channel[1].merged[lane];
    end
  end

endmodule
