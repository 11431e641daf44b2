module ptm_agu
  import ptm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   core_reset,

  input  logic                                   req_valid,
  output logic                                   req_ready,
  input  logic [1:0]                             req_octave,
  input  logic [COL_BITS-1:0]                    req_col,
  input  logic [TILE_ROW_BITS-1:0]               req_row,
  input  logic                                   req_last,

  input  logic                                   core_ready,
  input  logic [WIDTH_BITS-1:0]                  cfg_width,
  input  logic [HEIGHT_BITS-1:0]                 cfg_height,
  input  logic                                   port_hold,
  input  logic                                   admit_hold,
  input  logic                                   frame_restart,

  input  logic [OCTAVES-1:0][ROW_COUNT_BITS-1:0] rows_written,
  input  logic [OCTAVES-1:0][TILE_ROW_BITS-1:0]  tile_retired,
  output logic [OCTAVES-1:0][1:0]                half_busy,

  output logic                                   request,
  output logic [1:0][BANKS-1:0]                  lane_banks,
  output logic [1:0][ADDR_BITS-1:0]              lane_address_even,
  output logic [1:0][ADDR_BITS-1:0]              lane_address_odd,
  input  logic                                   grant,

  output logic                                   row_valid,
  output row_control_t                           row_control,
  input  logic                                   response_popped,

  output logic                                   window_active,
  output logic                                   last_admitted,
  output logic                                   port_stalled,
  output logic                                   read_error
);

  localparam int POSITION_BITS = 13;
  localparam int CREDIT_BITS = $clog2(RESPONSE_DEPTH + 1);

  typedef logic signed [POSITION_BITS-1:0] position_t;

  // one lane of an admitted window, as needed for every row
  typedef struct packed {
    logic [7:0]                rows;
    logic [7:0]                pixels;
    logic [2:0]                pair;
    logic                      word_even;
    logic                      word_odd;
    logic [1:0][ADDR_BITS-1:0] address_even;
    logic [1:0][ADDR_BITS-1:0] address_odd;
    logic [1:0]                half;
    logic [1:0]                shift;
    logic                      left_odd;
    logic                      halo;
    logic [2:0]                halo_offset;
  } lane_window_t;

  typedef struct packed {
    logic                    error;
    logic [1:0]              octave;
    lane_window_t [1:0]      lane;
  } window_t;

  // bit k set when start + k lies in [0, limit)
  function automatic logic [7:0] span_mask(input position_t start, input logic [HEIGHT_BITS-1:0] limit);
    position_t room;
    room = $signed({2'b00, limit}) - start;
    for (int k = 0; k < 8; k++) begin
      span_mask[k] = (start >= position_t'(-k)) && (room > position_t'(k));
    end
  endfunction

  // banks of one row of a lane
  function automatic logic [BANKS-1:0] row_banks(input logic [2:0] first_pair, input logic word_even, input logic word_odd,
                                                 input logic row_read, input logic [2:0] row);
    logic [2:0] pair;
    logic [7:0] pair_bit;
    pair = first_pair + row;
    pair_bit = 8'b1 << pair;
    row_banks = {pair_bit & {8{word_odd & row_read}}, pair_bit & {8{word_even & row_read}}};
  endfunction

  // band rows of a lane that still take a bank access
  function automatic logic [7:0] rows_read(input logic [7:0] rows, input logic word_even, input logic word_odd, input logic [7:0] remaining);
    rows_read = rows & remaining & {8{word_even | word_odd}};
  endfunction

  // band halves of each octave that a window still reads
  function automatic logic [OCTAVES-1:0][1:0] halves_read(input logic [1:0] octave, input logic window_half, input logic [1:0] parent_half,
                                                          input logic [7:0] window_rows, input logic [7:0] parent_rows);
    logic [1:0] parent_octave;
    parent_octave = octave + 2'd1;
    halves_read = '0;
    halves_read[octave][window_half] = |window_rows;
    halves_read[parent_octave][parent_half[0]] |= |parent_rows[3:0];
    halves_read[parent_octave][parent_half[1]] |= |parent_rows[7:4];
  endfunction

  // request register
  logic                      request_full;
  logic                      ready_q;
  logic [1:0]                request_octave;
  logic signed [COL_BITS-1:0] request_col;
  logic [TILE_ROW_BITS-1:0]  request_row;
  logic                      request_last;
  logic                      take;
  logic                      admit;

  assign req_ready = ready_q & ~core_reset;
  assign take = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      request_octave <= req_octave;
      request_col <= req_col;
      request_row <= req_row;
      request_last <= req_last;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_full <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      request_full <= take | (request_full & ~admit);
      ready_q <= core_ready & ~take & ~(request_full & ~admit);
    end
  end

  // octave geometry
  logic [OCTAVES-1:0][HEIGHT_BITS-1:0] octave_height;
  logic [OCTAVES-1:0][HEIGHT_BITS-1:0] octave_width;
  logic [OCTAVES-1:0]                  octave_complete;
  logic                                restart_q;

  always_comb begin
    for (int o = 0; o < OCTAVES; o++) begin
      octave_height[o] = cfg_height >> o;
      octave_width[o] = HEIGHT_BITS'({cfg_width, 3'b000} >> o);
    end
  end

  // a complete octave reads as written whatever the count does below its last row
  always_ff @(posedge clk) begin
    for (int o = 0; o < OCTAVES; o++) begin
      octave_complete[o] <= (ROW_COUNT_BITS'(octave_height[o]) <= rows_written[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= frame_restart;
    end
  end

  // halo key: the last admitted window
  logic                       key_valid;
  logic [1:0]                 key_octave;
  logic [TILE_ROW_BITS-1:0]   key_row;
  logic signed [COL_BITS-1:0] key_col;

  // requested window
  logic [1:0]   parent_octave;
  logic         has_parent;
  logic         key_match;
  position_t    column_step;
  position_t    window_left;
  position_t    parent_left;
  position_t    window_top;
  position_t    parent_top;
  window_t      requested;
  window_t      refused;
  logic         window_reads;
  logic         parent_reads;
  logic         window_written;
  logic         parent_written;
  logic         window_retired;
  logic         parent_retired;

  assign parent_octave = request_octave + 2'd1;
  assign has_parent = request_octave != 2'd3;
  assign key_match = key_valid && key_octave == request_octave && key_row == request_row;
  assign column_step = position_t'(request_col) - position_t'(key_col);
  assign window_left = position_t'(request_col) <<< 2;
  assign parent_left = (position_t'(request_col) <<< 1) - position_t'(4);
  assign window_top = position_t'({request_row, 3'b000});
  assign parent_top = position_t'({request_row, 2'b00}) - position_t'(4);

  always_comb begin
    position_t  left [2];
    position_t  offset [2];
    logic [2:0] skip [2];
    logic [7:0] left_part;
    logic       need_left;
    logic       need_right;
    logic [5:0] pair_odd;
    logic [5:0] pair_even;
    logic [1:0] octave;
    logic [3:0] parent_band_row;

    requested = '0;
    requested.octave = request_octave;
    left[WINDOW_LANE] = window_left;
    left[PARENT_LANE] = parent_left;
    offset[WINDOW_LANE] = (column_step <<< 2) + position_t'(HALO_COLS - 8);
    offset[PARENT_LANE] = (column_step <<< 1) + position_t'(HALO_COLS - 8);

    requested.lane[WINDOW_LANE].rows = span_mask(window_top, octave_height[request_octave]);
    requested.lane[WINDOW_LANE].pixels = span_mask(window_left, octave_width[request_octave]);
    requested.lane[WINDOW_LANE].pair = 3'(bank_of(request_octave, {request_row[0], 3'b000}, 1'b0));
    requested.lane[WINDOW_LANE].half = {2{request_row[0]}};

    parent_band_row = {request_row[1:0], 2'b00} + 4'd12;
    if (has_parent) begin
      requested.lane[PARENT_LANE].rows = span_mask(parent_top, octave_height[parent_octave]);
      requested.lane[PARENT_LANE].pixels = span_mask(parent_left, octave_width[parent_octave]);
    end
    requested.lane[PARENT_LANE].pair = 3'(bank_of(parent_octave, parent_band_row, 1'b0));
    requested.lane[PARENT_LANE].half = {request_row[1], parent_band_row[3]};

    for (int lane = 0; lane < 2; lane++) begin
      octave = lane == WINDOW_LANE ? request_octave : parent_octave;
      skip[lane] = left[lane][2:0];
      left_part = 8'hff >> skip[lane];

      // the halo holds the left word's pixels when it covers them all
      requested.lane[lane].halo = key_match && offset[lane] >= 0 && offset[lane] + position_t'(8) - position_t'(skip[lane]) <= position_t'(HALO_COLS);
      requested.lane[lane].halo_offset = offset[lane][2:0];
      requested.lane[lane].shift = skip[lane][2:1];

      need_left = |(requested.lane[lane].pixels & left_part) & ~requested.lane[lane].halo;
      need_right = |(requested.lane[lane].pixels & ~left_part);
      requested.lane[lane].left_odd = left[lane][3];
      requested.lane[lane].word_even = left[lane][3] ? need_right : need_left;
      requested.lane[lane].word_odd = left[lane][3] ? need_left : need_right;

      pair_odd = left[lane][9:4];
      pair_even = pair_odd + {5'd0, left[lane][3]};
      for (int h = 0; h < 2; h++) begin
        requested.lane[lane].address_even[h] = address_of(octave, requested.lane[lane].half[h], pair_even);
        requested.lane[lane].address_odd[h] = address_of(octave, requested.lane[lane].half[h], pair_odd);
      end
    end

    refused = '0;
    refused.error = 1'b1;
    refused.octave = request_octave;
  end

  // admission
  logic [ROW_COUNT_BITS-1:0] window_count;
  logic [ROW_COUNT_BITS-1:0] parent_count;
  logic [TILE_ROW_BITS-1:0]  window_retire;
  logic [TILE_ROW_BITS-1:0]  parent_retire;
  logic                      permit;
  logic                      can_admit;
  logic                      error;
  logic                      last_admitted_q;

  assign window_count = rows_written[request_octave];
  assign parent_count = rows_written[parent_octave];
  assign window_retire = tile_retired[request_octave];
  assign parent_retire = tile_retired[parent_octave];

  assign window_reads = |requested.lane[WINDOW_LANE].rows & |requested.lane[WINDOW_LANE].pixels;
  assign parent_reads = |requested.lane[PARENT_LANE].rows & |requested.lane[PARENT_LANE].pixels;

  // the window's last row is 8r+7, the parent's 4r+3
  assign window_written = ~window_reads | ({1'b0, request_row, 3'b111} < window_count) | octave_complete[request_octave];
  assign parent_written = ~parent_reads | ({2'b00, request_row, 2'b11} < parent_count) | octave_complete[parent_octave];

  // the parent's lowest row 4r-4 lies in tile row (r-1)/2, and row 0 for r = 0
  assign window_retired = window_reads & (request_row < window_retire);
  assign parent_retired = parent_reads & (request_row == '0 ? parent_retire != '0 : 9'(request_row) <= {parent_retire, 1'b0});

  // window slots, cur is the one being issued
  window_t [1:0] slot;
  logic [1:0]    slot_valid;
  logic          cur;
  logic [2:0]    row;
  logic          next_slot;
  logic          issued;
  logic          move;
  logic          at_boundary;

  assign next_slot = slot_valid[cur] ? ~cur : cur;
  assign permit = port_hold ? ~last_admitted_q : ~admit_hold;
  assign can_admit = request_full & core_ready & permit & ~frame_restart & ~restart_q & ~slot_valid[next_slot];
  assign error = window_retired | parent_retired;
  assign admit = can_admit & (error | (window_written & parent_written));

  assign issued = request & grant;
  assign move = issued | ~slot_valid[cur];
  assign at_boundary = ~slot_valid[cur] | row == 3'd7;

  always_ff @(posedge clk) begin
    if (admit) begin
      slot[next_slot] <= error ? refused : requested;
    end
  end

  // lane registers
  lane_window_t [1:0]       following;
  logic                     following_valid;
  logic [1:0]               slot_valid_next;
  logic                     cur_next;
  logic [2:0]               row_next;
  logic [1:0][BANKS-1:0]    banks_step;
  logic [1:0][BANKS-1:0]    banks_following;
  logic [CREDIT_BITS-1:0]   credits;
  logic [CREDIT_BITS-1:0]   credits_kept;

  assign following = slot_valid[next_slot] ? slot[next_slot].lane : (error ? refused.lane : requested.lane);
  assign following_valid = slot_valid[next_slot] | admit;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      banks_step[lane] = row_banks(slot[cur].lane[lane].pair, slot[cur].lane[lane].word_even, slot[cur].lane[lane].word_odd,
                                   slot[cur].lane[lane].rows[row + 3'd1], row + 3'd1);
      banks_following[lane] = row_banks(following[lane].pair, following[lane].word_even, following[lane].word_odd,
                                        following_valid & following[lane].rows[0], 3'd0);
    end
  end

  always_comb begin
    slot_valid_next = slot_valid;
    if (issued && row == 3'd7) begin
      slot_valid_next[cur] = 1'b0;
    end
    if (admit) begin
      slot_valid_next[next_slot] = 1'b1;
    end
    cur_next = cur;
    row_next = row;
    if (move) begin
      row_next = at_boundary ? 3'd0 : row + 3'd1;
      if (at_boundary && slot_valid[cur]) begin
        cur_next = ~cur;
      end
    end
  end

  assign credits_kept = credits + CREDIT_BITS'(response_popped);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
      cur <= 1'b0;
      row <= '0;
      lane_banks <= '0;
      request <= 1'b0;
      credits <= CREDIT_BITS'(RESPONSE_DEPTH);
    end else begin
      slot_valid <= slot_valid_next;
      cur <= cur_next;
      row <= row_next;
      if (move) begin
        lane_banks <= at_boundary ? banks_following : banks_step;
      end
      credits <= credits_kept - CREDIT_BITS'(issued);
      request <= slot_valid_next[cur_next] & (issued ? credits_kept > 1 : credits_kept != 0);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_address_even[lane] = slot[cur].lane[lane].address_even[row[2]];
      lane_address_odd[lane] = slot[cur].lane[lane].address_odd[row[2]];
    end
  end

  // band halves still to be read
  logic [7:0] remaining;

  logic [OCTAVES-1:0][1:0] busy_next;

  assign remaining = 8'hff << row_next;

  // a window admitted now has read nothing yet, and an error window reads nothing
  always_comb begin
    logic [7:0] rows_left;
    busy_next = '0;
    for (int s = 0; s < 2; s++) begin
      rows_left = s == int'(cur_next) ? remaining : 8'hff;
      if (slot_valid[s] && slot_valid_next[s]) begin
        busy_next |= halves_read(slot[s].octave, slot[s].lane[WINDOW_LANE].half[0], slot[s].lane[PARENT_LANE].half,
                                 rows_read(slot[s].lane[WINDOW_LANE].rows, slot[s].lane[WINDOW_LANE].word_even, slot[s].lane[WINDOW_LANE].word_odd, rows_left),
                                 rows_read(slot[s].lane[PARENT_LANE].rows, slot[s].lane[PARENT_LANE].word_even, slot[s].lane[PARENT_LANE].word_odd, rows_left));
      end
    end
    if (admit && !error) begin
      busy_next |= halves_read(requested.octave, requested.lane[WINDOW_LANE].half[0], requested.lane[PARENT_LANE].half,
                               rows_read(requested.lane[WINDOW_LANE].rows, requested.lane[WINDOW_LANE].word_even, requested.lane[WINDOW_LANE].word_odd, 8'hff),
                               rows_read(requested.lane[PARENT_LANE].rows, requested.lane[PARENT_LANE].word_even, requested.lane[PARENT_LANE].word_odd, 8'hff));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      half_busy <= '0;
      window_active <= 1'b0;
    end else begin
      half_busy <= busy_next;
      window_active <= |slot_valid_next;
    end
  end

  // halo key and frame state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      key_valid <= 1'b0;
      last_admitted_q <= 1'b0;
    end else if (frame_restart) begin
      key_valid <= 1'b0;
      last_admitted_q <= 1'b0;
    end else if (admit) begin
      key_valid <= ~error;
      last_admitted_q <= last_admitted_q | (request_last & port_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      key_octave <= request_octave;
      key_row <= request_row;
      key_col <= request_col;
    end
  end

  assign last_admitted = last_admitted_q;

  // events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_stalled <= 1'b0;
      read_error <= 1'b0;
    end else begin
      port_stalled <= request & ~grant;
      read_error <= admit & error;
    end
  end

  // row control, carried to the crossbar's first level
  row_control_t    control_now;
  row_control_t    control_stage [2:5];
  logic [5:2]      valid_stage;

  always_comb begin
    control_now.error = slot[cur].error;
    for (int lane = 0; lane < 2; lane++) begin
      control_now.lane[lane].pixels = slot[cur].lane[lane].pixels & {8{slot[cur].lane[lane].rows[row]}};
      control_now.lane[lane].shift = slot[cur].lane[lane].shift;
      control_now.lane[lane].left_odd = slot[cur].lane[lane].left_odd;
      control_now.lane[lane].halo = slot[cur].lane[lane].halo;
      control_now.lane[lane].halo_offset = slot[cur].lane[lane].halo_offset;
    end
  end

  always_ff @(posedge clk) begin
    control_stage[2] <= control_now;
    for (int stage = 3; stage <= 5; stage++) begin
      control_stage[stage] <= control_stage[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[4:2], issued};
    end
  end

  assign row_valid = valid_stage[5];
  assign row_control = control_stage[5];

endmodule
