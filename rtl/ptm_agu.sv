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
  input  logic                                   start_drained,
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
  output logic                                   port_granted,
  output logic                                   port_stalled,
  output logic                                   read_error
);

  localparam int POSITION_BITS = 13;
  localparam int LIMIT_BITS = 10;
  localparam int CREDIT_BITS = $clog2(RESPONSE_DEPTH + 1);

  typedef logic signed [POSITION_BITS-1:0] position_t;
  typedef logic signed [LIMIT_BITS-1:0] limit_t;

  // one lane of an admitted window, as needed for every line
  typedef struct packed {
    logic [7:0]                rows;
    logic                      first_row;
    logic                      busy;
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
    logic                       error;
    logic [1:0]                 octave;
    logic signed [COL_BITS-1:0] col;
    logic [TILE_ROW_BITS-1:0]   row;
    lane_window_t [1:0]         lane;
  } window_t;

  // bounds on col and row of one octave's requests, registered so that admission only compares
  typedef struct packed {
    limit_t window_left;
    limit_t window_right;
    limit_t parent_left;
    limit_t parent_right;
    limit_t window_tiles;
    limit_t parent_tiles;
    logic [HEIGHT_BITS-1:0] window_height;
    logic [HEIGHT_BITS-1:0] parent_height;
  } limits_t;

  function automatic limits_t octave_limits(input logic [1:0] octave, input logic [WIDTH_BITS-1:0] width,
                                            input logic [HEIGHT_BITS-1:0] height);
    logic [LIMIT_BITS-1:0] window_pixels;
    logic [LIMIT_BITS-1:0] parent_pixels;
    logic [LIMIT_BITS-1:0] window_quads;
    logic [LIMIT_BITS-1:0] parent_words;
    logic [HEIGHT_BITS:0]  window_height;
    logic [HEIGHT_BITS:0]  parent_height;
    window_pixels = {width, 3'b000} >> octave;
    parent_pixels = {width, 3'b000} >> (3'(octave) + 3'd1);
    window_height = {1'b0, height >> octave};
    parent_height = {1'b0, height >> (3'(octave) + 3'd1)};
    window_quads = (window_pixels + 10'd3) >> 2;
    parent_words = (parent_pixels + 10'd7) >> 3;
    octave_limits.window_left = window_quads;
    octave_limits.window_right = window_quads - 10'd1;
    octave_limits.parent_left = ((parent_pixels + 10'd1) >> 1) + 10'd2;
    octave_limits.parent_right = (parent_words << 2) - 10'd2;
    octave_limits.window_tiles = LIMIT_BITS'((window_height + 12'd7) >> 3);
    octave_limits.parent_tiles = LIMIT_BITS'((parent_height + 12'd3) >> 2) + 10'd1;
    octave_limits.window_height = window_height[HEIGHT_BITS-1:0];
    octave_limits.parent_height = parent_height[HEIGHT_BITS-1:0];
  endfunction

  // lines whose row lies in the frame: rows 8r to 8r+7 of a window, with height = 8q + m
  function automatic logic [7:0] window_lines(input logic [TILE_ROW_BITS-1:0] row, input logic [HEIGHT_BITS-1:0] height);
    if (row < height[10:3]) begin
      window_lines = 8'hff;
    end else if (row == height[10:3]) begin
      window_lines = 8'hff >> (4'd8 - {1'b0, height[2:0]});
    end else begin
      window_lines = 8'h00;
    end
  endfunction

  // rows 4r-4 to 4r+3 of a parent, with height = 4q + m, each half as rows 4s to 4s+3
  function automatic logic [7:0] parent_lines(input logic [TILE_ROW_BITS-1:0] row, input logic [HEIGHT_BITS-1:0] height);
    logic [HEIGHT_BITS-3:0] quarters;
    logic [3:0]             partial;
    quarters = height[10:2];
    partial = 4'hf >> (3'd4 - {1'b0, height[1:0]});
    parent_lines = '0;
    if (9'(row) < quarters) begin
      parent_lines[7:4] = 4'hf;
    end else if (9'(row) == quarters) begin
      parent_lines[7:4] = partial;
    end
    if (row != '0 && 9'(row) <= quarters) begin
      parent_lines[3:0] = 4'hf;
    end else if (row != '0 && 9'(row) == quarters + 9'd1) begin
      parent_lines[3:0] = partial;
    end
  endfunction

  // bit k set when start + k lies in [0, limit)
  function automatic logic [7:0] span_mask(input position_t start, input logic [HEIGHT_BITS-1:0] limit);
    position_t room;
    room = $signed({2'b00, limit}) - start;
    for (int k = 0; k < 8; k++) begin
      span_mask[k] = (start >= position_t'(-k)) && (room > position_t'(k));
    end
  endfunction

  // steps k from the last window's col at which the halo covers the left word of a lane
  function automatic logic [3:0] halo_steps(input int scale, input logic [2:0] skip);
    for (int k = 0; k < 4; k++) begin
      halo_steps[k] = 8 - HALO_COLS <= scale * k && scale * k <= int'(skip);
    end
  endfunction

  // banks of one line of a lane
  function automatic logic [BANKS-1:0] line_banks(input logic [2:0] first_pair, input logic word_even, input logic word_odd,
                                                  input logic line_read, input logic [2:0] line);
    logic [2:0] pair;
    logic [7:0] pair_bit;
    pair = first_pair + line;
    pair_bit = 8'b1 << pair;
    line_banks = {pair_bit & {8{word_odd & line_read}}, pair_bit & {8{word_even & line_read}}};
  endfunction

  // band halves of each octave that a window reads, the parent's first half only in lines 0 to 3
  function automatic logic [OCTAVES-1:0][1:0] halves_read(input logic [1:0] octave, input logic window_half,
                                                          input logic [1:0] parent_half, input logic window_busy,
                                                          input logic parent_busy, input logic first_half_left);
    logic [1:0] parent_octave;
    parent_octave = octave + 2'd1;
    halves_read = '0;
    halves_read[octave][window_half] = window_busy;
    halves_read[parent_octave][parent_half[0]] |= parent_busy & first_half_left;
    halves_read[parent_octave][parent_half[1]] |= parent_busy;
  endfunction

  // request register
  logic                       request_full;
  logic                       ready_q;
  logic [1:0]                 request_octave;
  logic signed [COL_BITS-1:0] request_col;
  logic [TILE_ROW_BITS-1:0]   request_row;
  logic                       request_last;
  limits_t                    limits;
  logic                       take;
  logic                       admit;

  assign req_ready = ready_q & ~core_reset;
  assign take = req_valid & req_ready;

  // An empty register follows the port's inputs, so only request_full and ready_q depend on
  // req_valid, and the handshake edge loads the request that is taken.
  always_ff @(posedge clk) begin
    if (!request_full) begin
      request_octave <= req_octave;
      request_col <= req_col;
      request_row <= req_row;
      request_last <= req_last;
    end
  end

  // the limits follow the configuration while a request waits
  limits_t [OCTAVES-1:0] limits_table;

  always_comb begin
    for (int o = 0; o < OCTAVES; o++) begin
      limits_table[o] = octave_limits(2'(o), cfg_width, cfg_height);
    end
  end

  always_ff @(posedge clk) begin
    limits <= limits_table[request_full ? request_octave : req_octave];
  end

  // one-hot copies of the octaves steer the band state into admission
  logic [OCTAVES-1:0] window_select;
  logic [OCTAVES-1:0] parent_select;

  always_ff @(posedge clk) begin
    if (!request_full) begin
      window_select <= OCTAVES'(1) << req_octave;
      parent_select <= OCTAVES'(1) << (req_octave + 2'd1);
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

  // admission waits two cycles after a frame start, until the limits and flags above follow it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= frame_restart;
    end
  end

  // halo key: the last admitted window, with its col and the next three
  logic                                  key_valid;
  logic [1:0]                            key_octave;
  logic [TILE_ROW_BITS-1:0]              key_row;
  logic [3:0][COL_BITS-1:0]              key_col;

  // words and rows of the requested window
  limit_t       col;
  limit_t       tile_row;
  logic [1:0]   parent_octave;
  logic         has_parent;
  logic [1:0]   parent_skip;
  logic [3:0]   step_match;
  logic [1:0]   left_ok;
  logic [1:0]   right_ok;
  logic [1:0]   first_row;
  logic         parent_any_row;
  logic         window_reads;
  logic         parent_reads;

  assign col = LIMIT_BITS'(request_col);
  assign tile_row = LIMIT_BITS'(request_row);
  assign parent_octave = request_octave + 2'd1;
  assign has_parent = request_octave != 2'd3;
  assign parent_skip = request_col[1:0] + 2'd2;

  // a word is read when the lane has pixels in it, x in [0, width) and y in [0, height)
  assign left_ok[WINDOW_LANE] = col >= 0 && col < limits.window_left;
  assign right_ok[WINDOW_LANE] = request_col[0] && col >= -1 && col < limits.window_right;
  assign left_ok[PARENT_LANE] = has_parent && col >= 2 && col < limits.parent_left;
  assign right_ok[PARENT_LANE] = has_parent && parent_skip != 2'd0 && col >= -1 && col < limits.parent_right;
  assign first_row[WINDOW_LANE] = tile_row < limits.window_tiles;
  assign first_row[PARENT_LANE] = tile_row != 0 && tile_row < limits.parent_tiles;
  assign parent_any_row = tile_row == 0 || tile_row < limits.parent_tiles;
  assign window_reads = first_row[WINDOW_LANE] & (left_ok[WINDOW_LANE] | right_ok[WINDOW_LANE]);
  assign parent_reads = parent_any_row & (left_ok[PARENT_LANE] | right_ok[PARENT_LANE]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      step_match[k] = key_valid && key_octave == request_octave && key_row == request_row && request_col == key_col[k];
    end
  end

  window_t requested;

  always_comb begin
    position_t  left [2];
    logic [2:0] skip [2];
    logic [3:0] steps [2];
    logic [6:0] word;
    logic [5:0] pair_odd;
    logic [5:0] pair_even;
    logic [1:0] octave;
    logic [3:0] parent_band_row;

    requested = '0;
    requested.octave = request_octave;
    requested.col = request_col;
    requested.row = request_row;
    left[WINDOW_LANE] = position_t'(request_col) <<< 2;
    left[PARENT_LANE] = (position_t'(request_col) <<< 1) - position_t'(4);
    skip[WINDOW_LANE] = {request_col[0], 2'b00};
    skip[PARENT_LANE] = {parent_skip, 1'b0};
    steps[WINDOW_LANE] = halo_steps(4, skip[WINDOW_LANE]);
    steps[PARENT_LANE] = halo_steps(2, skip[PARENT_LANE]);

    requested.lane[WINDOW_LANE].rows = window_lines(request_row, limits.window_height);
    requested.lane[PARENT_LANE].rows = has_parent ? parent_lines(request_row, limits.parent_height) : 8'h00;
    requested.lane[WINDOW_LANE].first_row = first_row[WINDOW_LANE];
    requested.lane[PARENT_LANE].first_row = first_row[PARENT_LANE];
    requested.lane[WINDOW_LANE].busy = window_reads;
    requested.lane[PARENT_LANE].busy = parent_reads;
    requested.lane[WINDOW_LANE].pair = 3'(bank_of(request_octave, {request_row[0], 3'b000}, 1'b0));
    requested.lane[WINDOW_LANE].half = {2{request_row[0]}};

    parent_band_row = {request_row[1:0], 2'b00} + 4'd12;
    requested.lane[PARENT_LANE].pair = 3'(bank_of(parent_octave, parent_band_row, 1'b0));
    requested.lane[PARENT_LANE].half = {request_row[1], parent_band_row[3]};

    for (int lane = 0; lane < 2; lane++) begin
      octave = lane == WINDOW_LANE ? request_octave : parent_octave;
      word = left[lane][9:3];

      // the halo holds the left word's pixels when the last window lies a step of k to the left
      requested.lane[lane].halo = |(step_match & steps[lane]);
      requested.lane[lane].halo_offset = '0;
      for (int k = 0; k < 4; k++) begin
        if (step_match[k]) begin
          requested.lane[lane].halo_offset = 3'((lane == WINDOW_LANE ? 4 : 2) * k + HALO_COLS - 8);
        end
      end
      requested.lane[lane].shift = skip[lane][2:1];
      requested.lane[lane].left_odd = word[0];
      requested.lane[lane].word_even = word[0] ? right_ok[lane] : left_ok[lane] & ~requested.lane[lane].halo;
      requested.lane[lane].word_odd = word[0] ? left_ok[lane] & ~requested.lane[lane].halo : right_ok[lane];

      pair_odd = word[6:1];
      pair_even = pair_odd + {5'd0, word[0]};
      for (int h = 0; h < 2; h++) begin
        requested.lane[lane].address_even[h] = address_of(octave, requested.lane[lane].half[h], pair_even);
        requested.lane[lane].address_odd[h] = address_of(octave, requested.lane[lane].half[h], pair_odd);
      end
    end
  end

  // admission
  logic [ROW_COUNT_BITS-1:0] window_count;
  logic [ROW_COUNT_BITS-1:0] parent_count;
  logic [TILE_ROW_BITS-1:0]  window_retire;
  logic [TILE_ROW_BITS-1:0]  parent_retire;
  logic                      window_written;
  logic                      parent_written;
  logic                      window_retired;
  logic                      parent_retired;
  logic                      written;
  logic                      retired;
  logic                      unwritten_q;
  logic                      unwritten;
  logic                      data_permit;
  logic                      error_permit;
  logic                      can_admit;
  logic                      error;
  logic                      last_admitted_q;

  always_comb begin
    window_count = '0;
    parent_count = '0;
    window_retire = '0;
    parent_retire = '0;
    for (int o = 0; o < OCTAVES; o++) begin
      window_count |= rows_written[o] & {ROW_COUNT_BITS{window_select[o]}};
      parent_count |= rows_written[o] & {ROW_COUNT_BITS{parent_select[o]}};
      window_retire |= tile_retired[o] & {TILE_ROW_BITS{window_select[o]}};
      parent_retire |= tile_retired[o] & {TILE_ROW_BITS{parent_select[o]}};
    end
  end

  // the window's last row is 8r+7, the parent's 4r+3
  assign window_written = ~window_reads | ({1'b0, request_row, 3'b111} < window_count) | |(octave_complete & window_select);
  assign parent_written = ~parent_reads | ({2'b00, request_row, 2'b11} < parent_count) | |(octave_complete & parent_select);

  // the parent's lowest row 4r-4 lies in tile row (r-1)/2, and row 0 for r = 0
  assign window_retired = window_reads & (request_row < window_retire);
  assign parent_retired = parent_reads & (request_row == '0 ? parent_retire != '0 : 9'(request_row) <= {parent_retire, 1'b0});

  // window slots, cur is the one being issued
  window_t [1:0] slot;
  logic [1:0]    slot_valid;
  logic          cur;
  logic [2:0]    line;
  logic          next_slot;
  logic          issued;
  logic          move;
  logic          at_boundary;

  assign next_slot = slot_valid[cur] ? ~cur : cur;
  assign written = window_written & parent_written;
  assign retired = window_retired | parent_retired;

  // Once a waiting frame start has every word of the open frame stored, rows still unwritten
  // belong to a cut frame and never come, so a hold port gets the error response for them
  // instead of blocking the start. No row is written then, so the flag is taken from the cycle
  // before, which keeps the row comparison off the error path.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      unwritten_q <= 1'b0;
    end else begin
      unwritten_q <= request_full & ~written;
    end
  end

  assign unwritten = port_hold & start_drained & unwritten_q;
  assign error = retired | unwritten;

  // after its last request a hold port waits unchecked, and the error response reads no bank, so a
  // waiting frame start holds back only data windows
  assign data_permit = port_hold ? ~last_admitted_q : ~admit_hold;
  assign error_permit = ~(port_hold & last_admitted_q);
  assign can_admit = request_full & core_ready & ~frame_restart & ~restart_q & ~slot_valid[next_slot];
  assign admit = can_admit & ((error & error_permit) | (written & data_permit));

  assign issued = request & grant;
  assign move = issued | ~slot_valid[cur];
  assign at_boundary = ~slot_valid[cur] | line == 3'd7;

  // A free slot takes the requested window in every cycle, so admission only sets its valid
  // bit. An error window keeps the requested fields, and its error bit masks them.
  always_ff @(posedge clk) begin
    if (!slot_valid[next_slot]) begin
      slot[next_slot] <= requested;
      slot[next_slot].error <= error;
    end
  end

  // lane registers
  logic [1:0][BANKS-1:0]  banks_step;
  logic [1:0][BANKS-1:0]  banks_waiting;
  logic [1:0][BANKS-1:0]  banks_admitted;
  logic [1:0][BANKS-1:0]  banks_following;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic                   valid_after_issue;
  logic                   valid_after_hold;

  // The first line of the requested window is loaded whether or not it is admitted, so that
  // admission stays off this path. The arbiter ignores the banks of a port without a request,
  // and the first line of an error window may read banks whose data is then masked.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      banks_step[lane] = line_banks(slot[cur].lane[lane].pair, slot[cur].lane[lane].word_even, slot[cur].lane[lane].word_odd,
                                    slot[cur].lane[lane].rows[line + 3'd1] & ~slot[cur].error, line + 3'd1);
      banks_waiting[lane] = line_banks(slot[next_slot].lane[lane].pair, slot[next_slot].lane[lane].word_even,
                                       slot[next_slot].lane[lane].word_odd, slot[next_slot].lane[lane].first_row & ~slot[next_slot].error,
                                       3'd0);
      banks_admitted[lane] = line_banks(requested.lane[lane].pair, requested.lane[lane].word_even, requested.lane[lane].word_odd,
                                        first_row[lane], 3'd0);
      banks_following[lane] = slot_valid[next_slot] ? banks_waiting[lane] : banks_admitted[lane];
    end
  end

  assign credits_kept = credits + CREDIT_BITS'(response_popped);
  assign valid_after_issue = line != 3'd7 | slot_valid[~cur] | admit;
  assign valid_after_hold = slot_valid[cur] | admit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
      cur <= 1'b0;
      line <= '0;
      lane_banks <= '0;
      request <= 1'b0;
      credits <= CREDIT_BITS'(RESPONSE_DEPTH);
    end else begin
      if (issued && line == 3'd7) begin
        slot_valid[cur] <= 1'b0;
      end
      if (admit) begin
        slot_valid[next_slot] <= 1'b1;
      end
      if (move) begin
        line <= at_boundary ? 3'd0 : line + 3'd1;
        lane_banks <= at_boundary ? banks_following : banks_step;
        if (at_boundary && slot_valid[cur]) begin
          cur <= ~cur;
        end
      end
      credits <= issued ? credits_kept - 1'b1 : credits_kept;
      request <= issued ? valid_after_issue & credits_kept > 1 : valid_after_hold & credits_kept != 0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_address_even[lane] = slot[cur].lane[lane].address_even[line[2]];
      lane_address_odd[lane] = slot[cur].lane[lane].address_odd[line[2]];
    end
  end

  // band halves still to be read
  // A half counts as read from admission until the window's last line in it is granted, and one
  // cycle longer, which keeps the grant off this path. The writer then only waits longer.
  logic [OCTAVES-1:0][1:0] busy;

  always_comb begin
    busy = '0;
    for (int s = 0; s < 2; s++) begin
      if (slot_valid[s] && !slot[s].error) begin
        busy |= halves_read(slot[s].octave, slot[s].lane[WINDOW_LANE].half[0], slot[s].lane[PARENT_LANE].half,
                            slot[s].lane[WINDOW_LANE].busy, slot[s].lane[PARENT_LANE].busy, s != int'(cur) || !line[2]);
      end
    end
    if (admit && !error) begin
      busy |= halves_read(requested.octave, requested.lane[WINDOW_LANE].half[0], requested.lane[PARENT_LANE].half,
                          requested.lane[WINDOW_LANE].busy, requested.lane[PARENT_LANE].busy, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      half_busy <= '0;
      window_active <= 1'b0;
    end else begin
      half_busy <= busy;
      window_active <= issued ? valid_after_issue : valid_after_hold;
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
      for (int k = 0; k < 4; k++) begin
        key_col[k] <= request_col + COL_BITS'(k);
      end
    end
  end

  assign last_admitted = last_admitted_q;

  // events
  // an error window is answered without banks and does not count as granted
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_granted <= 1'b0;
      port_stalled <= 1'b0;
      read_error <= 1'b0;
    end else begin
      port_granted <= issued & ~slot[cur].error;
      port_stalled <= request & ~grant;
      read_error <= admit & error;
    end
  end

  // line control: position and flags at the grant, pixel masks one stage later
  typedef struct packed {
    logic                        error;
    logic signed [COL_BITS-1:0]  col;
    logic [1:0][HEIGHT_BITS-1:0] width;
    logic [1:0]                  in_frame;
    logic [1:0][1:0]             shift;
    logic [1:0]                  left_odd;
    logic [1:0]                  halo;
    logic [1:0][2:0]             halo_offset;
  } issue_t;

  issue_t       issue_now;
  issue_t       issue_q;
  row_control_t control_masked;
  row_control_t control_stage [3:5];
  logic [5:2]   valid_stage;

  always_comb begin
    issue_now.error = slot[cur].error;
    issue_now.col = slot[cur].col;
    issue_now.width[WINDOW_LANE] = octave_width[slot[cur].octave];
    issue_now.width[PARENT_LANE] = octave_width[slot[cur].octave + 2'd1];
    for (int lane = 0; lane < 2; lane++) begin
      issue_now.in_frame[lane] = slot[cur].lane[lane].rows[line] & ~slot[cur].error;
      issue_now.shift[lane] = slot[cur].lane[lane].shift;
      issue_now.left_odd[lane] = slot[cur].lane[lane].left_odd;
      issue_now.halo[lane] = slot[cur].lane[lane].halo;
      issue_now.halo_offset[lane] = slot[cur].lane[lane].halo_offset;
    end
  end

  always_comb begin
    position_t left [2];
    left[WINDOW_LANE] = position_t'(issue_q.col) <<< 2;
    left[PARENT_LANE] = (position_t'(issue_q.col) <<< 1) - position_t'(4);
    control_masked.error = issue_q.error;
    for (int lane = 0; lane < 2; lane++) begin
      control_masked.lane[lane].pixels = span_mask(left[lane], issue_q.width[lane]) & {8{issue_q.in_frame[lane]}};
      control_masked.lane[lane].shift = issue_q.shift[lane];
      control_masked.lane[lane].left_odd = issue_q.left_odd[lane];
      control_masked.lane[lane].halo = issue_q.halo[lane];
      control_masked.lane[lane].halo_offset = issue_q.halo_offset[lane];
    end
  end

  always_ff @(posedge clk) begin
    issue_q <= issue_now;
    control_stage[3] <= control_masked;
    for (int stage = 4; stage <= 5; stage++) begin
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
