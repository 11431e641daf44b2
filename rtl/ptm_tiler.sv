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

  import ptm_pkg::*;

  // Words stay in fixed slots, and the queue keeps their order with the few fields that the
  // offers need. It closes up behind a granted word, so entry 0 is always position 0 and entry 1
  // is the position held in pick, and the late grant moves only these short entries.

  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  // positions after the oldest that the pair search covers
  localparam int SEARCH = DEPTH - 1;

  // the bank is {parity, pair}
  typedef struct packed {
    logic [1:0]  octave;
    logic        half;
    logic [2:0]  pair;
  } row_t;

  typedef struct packed {
    logic [3:0]  slot;
    logic        parity;
    row_t        row;
    logic        tile_start;
    logic        row_last;
  } entry_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [63:0] data;
  } payload_t;

  // new words
  logic                   upper_valid;
  logic [1:0]             upper_octave;
  logic [1:0]             new_words;
  entry_t [OCTAVES-1:0]   words;
  payload_t [OCTAVES-1:0] payloads;
  entry_t [1:0]           incoming;
  entry_t                 first_new;

  // slots
  payload_t [DEPTH-1:0]   store;
  logic [DEPTH-1:0]       free;
  logic [DEPTH-1:0]       first_free;
  logic [DEPTH-1:0]       second_free;
  logic [DEPTH-1:0]       taken;
  logic [DEPTH-1:0]       returned;
  payload_t               front_payload;
  payload_t               second_payload;

  // queue
  entry_t [DEPTH-1:0]     queue;
  logic [4:0]             count;
  logic [4:0]             count_kept;
  logic [DEPTH-1:0]       occupied;
  logic [DEPTH-1:0]       first_place;
  logic [DEPTH-1:0]       second_place;
  logic [DEPTH:0]         filled;
  logic [DEPTH:0]         vacant;
  entry_t [DEPTH:0]       appended;
  entry_t                 front;
  entry_t                 second;
  logic [DEPTH-1:0]       reach;
  logic [DEPTH-1:0]       shift;

  // pair search
  logic [OCTAVES-1:0]     word_pairs_first;
  logic [OCTAVES-1:0]     word_pairs_second;
  logic                   upper_pair_first;
  logic                   upper_pair_second;
  logic [1:0]             new_pairs_first;
  logic [1:0]             new_pairs_second;
  logic [DEPTH:0]         pairs_first;
  logic [DEPTH:0]         pairs_second;
  logic [SEARCH:1]        partner_above;
  logic                   partner_found;
  logic [SEARCH:1]        above;
  logic [SEARCH:1]        pick;

  // offers
  logic                   oldest_valid;
  logic                   fallback_valid;
  logic [1:0][3:0]        offer_bank;

  // three outcomes of the grant, each with entry 1's position and the next offers
  logic [2:0][SEARCH:1]   next_partner_above;
  logic [2:0][SEARCH:1]   next_pick;
  logic [2:0]             next_oldest_valid;
  logic [2:0]             next_fallback_valid;
  logic [2:0][1:0][3:0]   next_offer_bank;

  // retirement and row counts
  logic [2*OCTAVES-1:0]   busy;
  logic [OCTAVES-1:0]     raised;
  logic [OCTAVES-1:0]     raise;
  logic [OCTAVES-1:0]     release_half;
  logic [OCTAVES-1:0]     row_done;
  logic [OCTAVES-1:0]     released;
  logic [OCTAVES-1:0]     rows_done;

  // the decimator sends at most one word of octaves 1 to 3 in a cycle
  assign upper_valid = |word_valid[3:1];
  assign upper_octave = word_valid[1] ? 2'd1 : word_valid[2] ? 2'd2 : 2'd3;
  assign new_words = {1'b0, word_valid[0]} + {1'b0, upper_valid};

  function automatic entry_t new_entry(input logic [1:0] octave, input logic [10:0] row, input logic [6:0] column,
                                       input logic row_last);
    entry_t entry;
    entry.slot = 4'd0;
    {entry.parity, entry.row.pair} = bank_of(octave, row[3:0], column[0]);
    entry.row.octave = octave;
    entry.row.half = row[3];
    entry.tile_start = (row[2:0] == 3'd0) & (column == 7'd0) & (row[10:4] != 7'd0);
    entry.row_last = row_last;
    return entry;
  endfunction

  for (genvar o = 0; o < OCTAVES; o++) begin : gen_words
    assign words[o] = new_entry(2'(o), word_row[o], word_column[o], word_row_last[o]);
    assign payloads[o] = {address_of(2'(o), word_row[o][3], word_column[o][6:1]), word_data[o]};
  end

  // the two lowest free slots take this cycle's words
  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (free[k]) begin
        second_free = first_free;
        first_free = '0;
        first_free[k] = 1'b1;
      end
    end
  end

  function automatic logic [3:0] index_of(input logic [DEPTH-1:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int k = 0; k < DEPTH; k++) begin
      if (one_hot[k]) begin
        index = index | 4'(k);
      end
    end
    return index;
  endfunction

  always_comb begin
    incoming[0] = words[0];
    incoming[1] = words[upper_octave];
    incoming[0].slot = index_of(first_free);
    incoming[1].slot = word_valid[0] ? index_of(second_free) : index_of(first_free);
  end

  assign first_new = word_valid[0] ? incoming[0] : incoming[1];
  assign taken = (new_words != 2'd0 ? first_free : '0) | (new_words == 2'd2 ? second_free : '0);

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (first_free[k] & (new_words != 2'd0)) begin
        store[k] <= word_valid[0] ? payloads[0] : payloads[upper_octave];
      end else if (second_free[k] & (new_words == 2'd2)) begin
        store[k] <= payloads[upper_octave];
      end
    end
  end

  // queue with this cycle's words placed behind its last entry
  assign count_kept = count + {3'b000, new_words};

  for (genvar i = 0; i < DEPTH; i++) begin : gen_appended
    if (i == 0) begin : gen_head
      assign first_place[i] = ~occupied[i] & (new_words != 2'd0);
      assign second_place[i] = 1'b0;
    end else if (i == 1) begin : gen_next
      assign first_place[i] = ~occupied[i] & occupied[i-1] & (new_words != 2'd0);
      assign second_place[i] = ~occupied[i-1] & (new_words == 2'd2);
    end else begin : gen_tail
      assign first_place[i] = ~occupied[i] & occupied[i-1] & (new_words != 2'd0);
      assign second_place[i] = ~occupied[i-1] & occupied[i-2] & (new_words == 2'd2);
    end
    assign filled[i] = occupied[i] | first_place[i] | second_place[i];
    assign vacant[i] = ~occupied[i];
    assign appended[i] = first_place[i] ? first_new : second_place[i] ? incoming[1] : queue[i];
  end

  // the decimator leaves room for every word in flight, so nothing lands beyond the last position
  assign filled[DEPTH] = 1'b0;
  assign vacant[DEPTH] = 1'b1;
  assign appended[DEPTH] = '0;

  // entries 0 and 1
  assign front = queue[0];

  always_comb begin
    second = '0;
    for (int j = 1; j <= SEARCH; j++) begin
      if (pick[j]) begin
        second = second | queue[j];
      end
    end
  end

  // A row is named by its octave, band half and pair, because the queue never holds two rows
  // of one octave that lie 16 rows apart. A row's last word is never paired, so that it leaves
  // only as the oldest word of its octave and the row count stays exact.
  function automatic logic partner_of(input row_t oldest_row, input logic oldest_parity,
                                      input row_t row, input logic parity, input logic row_last);
    return (row == oldest_row) & (parity != oldest_parity) & ~row_last;
  endfunction

  // partners of entry 0 and of the word behind it, which is entry 0 once entry 0 leaves
  for (genvar i = 0; i < DEPTH; i++) begin : gen_pairs
    assign pairs_first[i] = occupied[i] &
                            partner_of(front.row, front.parity, queue[i].row, queue[i].parity, queue[i].row_last);
    assign pairs_second[i] = occupied[i] &
                             partner_of(queue[1].row, queue[1].parity,
                                        queue[i].row, queue[i].parity, queue[i].row_last);
  end

  assign pairs_first[DEPTH] = 1'b0;
  assign pairs_second[DEPTH] = 1'b0;

  // The new words are compared in each octave before the upper word is selected, which keeps
  // the decimator's registers a few levels further from the end of the search.
  for (genvar o = 0; o < OCTAVES; o++) begin : gen_word_pairs
    assign word_pairs_first[o] = partner_of(front.row, front.parity, words[o].row, words[o].parity,
                                            words[o].row_last);
    assign word_pairs_second[o] = partner_of(queue[1].row, queue[1].parity, words[o].row, words[o].parity,
                                             words[o].row_last);
  end

  assign upper_pair_first = |(word_valid[3:1] & word_pairs_first[3:1]);
  assign upper_pair_second = |(word_valid[3:1] & word_pairs_second[3:1]);
  assign new_pairs_first[0] = (new_words != 2'd0) & (word_valid[0] ? word_pairs_first[0] : upper_pair_first);
  assign new_pairs_first[1] = (new_words == 2'd2) & upper_pair_first;
  assign new_pairs_second[0] = (new_words != 2'd0) & (word_valid[0] ? word_pairs_second[0] : upper_pair_second);
  assign new_pairs_second[1] = (new_words == 2'd2) & upper_pair_second;

  // positions that close up when entry 1 leaves
  assign partner_found = partner_above[SEARCH];
  assign above = partner_above | {SEARCH{~partner_found & occupied[1]}};

  always_comb begin
    reach[0] = 1'b0;
    for (int i = 1; i < DEPTH; i++) begin
      reach[i] = above[i < SEARCH ? i : SEARCH];
    end
  end

  // band half release: a tile row's first word waits for its retirement and for idle readers
  for (genvar o = 0; o < OCTAVES; o++) begin : gen_busy
    for (genvar h = 0; h < 2; h++) begin : gen_half
      assign busy[2*o + h] = half_busy[3][o][h] | half_busy[2][o][h] | half_busy[1][o][h] | half_busy[0][o][h];
    end
  end

  function automatic logic release_ok(input logic tile_start, input logic [1:0] octave, input logic half);
    return ~tile_start | (raised[octave] & ~busy[{octave, half}]);
  endfunction

  // log-depth prefix, so that the search adds four levels
  function automatic logic [SEARCH:1] prefix_or(input logic [SEARCH:1] bits);
    logic [SEARCH:1] result;
    result = bits;
    for (int span = 1; span < SEARCH; span = span * 2) begin
      for (int j = SEARCH; j > span; j--) begin
        result[j] = result[j] | result[j - span];
      end
    end
    return result;
  endfunction

  // outcome 0: no grant, 1: entry 0 granted, 2: entry 1 granted
  for (genvar g = 0; g < 3; g++) begin : gen_outcome
    logic            one_left;
    logic            two_left;
    logic [1:0]      oldest_octave;
    logic            oldest_half;
    logic            oldest_tile_start;
    logic [1:0]      fallback_octave;
    logic            fallback_tile_start;
    logic            fallback_row_last;
    logic [SEARCH:1] candidate;
    logic [SEARCH:1] arriving;
    logic            found;
    logic            oldest_ok;
    logic            fallback_ok;

    assign one_left = g == 0 ? filled[0] : filled[1];
    assign two_left = g == 0 ? filled[1] : filled[2];
    assign oldest_octave = g == 1 ? appended[1].row.octave : appended[0].row.octave;
    assign oldest_half = g == 1 ? appended[1].row.half : appended[0].row.half;
    assign oldest_tile_start = g == 1 ? appended[1].tile_start : appended[0].tile_start;
    assign fallback_octave = g == 1 || (g == 2 && pick[1]) ? appended[2].row.octave : appended[1].row.octave;
    assign fallback_tile_start = g == 1 || (g == 2 && pick[1]) ? appended[2].tile_start : appended[1].tile_start;
    assign fallback_row_last = g == 1 || (g == 2 && pick[1]) ? appended[2].row_last : appended[1].row_last;

    // partners of the new entry 0 among the old words behind it
    always_comb begin
      for (int j = 1; j <= SEARCH; j++) begin
        if (g == 0) begin
          candidate[j] = pairs_first[j];
        end else if (g == 1) begin
          candidate[j] = pairs_second[j+1];
        end else begin
          candidate[j] = reach[j] ? pairs_first[j+1] : pairs_first[j];
        end
      end
    end

    // The new words lie behind every old word, so they join the prefix only at its end and their
    // later compare does not pass through it.
    always_comb begin
      for (int j = 1; j <= SEARCH; j++) begin
        if (g == 0) begin
          arriving[j] = occupied[0] & ((vacant[j] & new_pairs_first[0]) |
                                       (vacant[j-1] & new_pairs_first[1]));
        end else if (g == 1) begin
          arriving[j] = occupied[1] & ((vacant[j+1] & new_pairs_second[0]) |
                                       (vacant[j] & new_pairs_second[1]));
        end else begin
          arriving[j] = (vacant[j+1] & new_pairs_first[0]) | (vacant[j] & new_pairs_first[1]);
        end
      end
    end

    // the first partner, held as a thermometer and one-hot
    assign next_partner_above[g] = prefix_or(candidate) | arriving;
    assign next_pick[g][SEARCH:2] = next_partner_above[g][SEARCH:2] & ~next_partner_above[g][SEARCH-1:1];
    assign next_pick[g][1] = next_partner_above[g][1] | (~found & two_left);

    // whether a partner exists at all, reduced apart from the prefix and before the shift
    if (g == 0) begin : gen_found_kept
      assign found = (|pairs_first[SEARCH:1]) |
                     (occupied[0] & ((vacant[SEARCH] & new_pairs_first[0]) |
                                     (vacant[SEARCH-1] & new_pairs_first[1])));
    end else if (g == 1) begin : gen_found_oldest
      assign found = (|pairs_second[SEARCH+1:2]) |
                     (occupied[1] & ((vacant[SEARCH+1] & new_pairs_second[0]) |
                                     (vacant[SEARCH] & new_pairs_second[1])));
    end else begin : gen_found_second
      assign found = (|(pairs_first[SEARCH+1:1] & ~{1'b0, pick})) |
                     (vacant[SEARCH+1] & new_pairs_first[0]) | (vacant[SEARCH] & new_pairs_first[1]);
    end

    // A younger word of entry 0's octave goes only while entry 0 may go, and never with the last
    // word of a row. A partner lies in the other bank of entry 0's pair.
    assign oldest_ok = release_ok(oldest_tile_start, oldest_octave, oldest_half);
    assign fallback_ok = two_left & ~fallback_tile_start &
                         ~((fallback_octave == oldest_octave) & (fallback_row_last | ~oldest_ok));
    assign next_oldest_valid[g] = one_left & oldest_ok;
    assign next_fallback_valid[g] = fallback_ok;
    assign next_offer_bank[g][0] = g == 1 ? {appended[1].parity, appended[1].row.pair} :
                                            {appended[0].parity, appended[0].row.pair};
    assign next_offer_bank[g][1] = found ? {~next_offer_bank[g][0][3], next_offer_bank[g][0][2:0]} :
                                   g == 1 || (g == 2 && pick[1]) ? {appended[2].parity, appended[2].row.pair} :
                                   {appended[1].parity, appended[1].row.pair};
  end

  // the grant arrives late in the cycle and only selects among finished candidates
  assign shift = {DEPTH{wr_grant[0]}} | ({DEPTH{wr_grant[1]}} & reach);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      queue[i] <= shift[i] ? appended[i+1] : appended[i];
    end
  end

  // a granted word gives its slot back
  assign returned = wr_grant[0] ? DEPTH'(1) << front.slot : wr_grant[1] ? DEPTH'(1) << second.slot : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
      occupied <= '0;
      free <= '1;
      partner_above <= '0;
      pick <= '0;
      oldest_valid <= 1'b0;
      fallback_valid <= 1'b0;
      offer_bank <= '0;
    end else begin
      count <= |wr_grant ? count_kept - 5'd1 : count_kept;
      occupied <= |wr_grant ? filled[DEPTH:1] : filled[DEPTH-1:0];
      free <= (free & ~taken) | returned;
      partner_above <= wr_grant[0] ? next_partner_above[1] :
                       wr_grant[1] ? next_partner_above[2] : next_partner_above[0];
      pick <= wr_grant[0] ? next_pick[1] : wr_grant[1] ? next_pick[2] : next_pick[0];
      oldest_valid <= wr_grant[0] ? next_oldest_valid[1] : wr_grant[1] ? next_oldest_valid[2] : next_oldest_valid[0];
      fallback_valid <= wr_grant[0] ? next_fallback_valid[1] :
                        wr_grant[1] ? next_fallback_valid[2] : next_fallback_valid[0];
      offer_bank <= wr_grant[0] ? next_offer_bank[1] : wr_grant[1] ? next_offer_bank[2] : next_offer_bank[0];
    end
  end

  assign queue_count = count;

  // write port
  // The banks are registers of their own, apart from the queue, because the arbiter needs them
  // early. A partner goes whenever entry 0 may, and the words come from their slots.
  assign wr_valid = {partner_found ? oldest_valid : fallback_valid, oldest_valid};
  assign wr_bank = offer_bank;
  always_comb begin
    front_payload = '0;
    second_payload = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (front.slot == 4'(k)) begin
        front_payload = front_payload | store[k];
      end
      if (second.slot == 4'(k)) begin
        second_payload = second_payload | store[k];
      end
    end
  end
  assign wr_addr = {second_payload.address, front_payload.address};
  assign wr_data = {second_payload.data, front_payload.data};

  // retirement and row counts, a cycle after the grant so that the grant meets only a register
  always_comb begin
    for (int o = 0; o < OCTAVES; o++) begin
      raise[o] = ~raised[o] & occupied[0] & front.tile_start & (front.row.octave == 2'(o));
      release_half[o] = wr_grant[0] & front.tile_start & (front.row.octave == 2'(o));
      row_done[o] = (wr_grant[0] & front.row_last & (front.row.octave == 2'(o))) |
                    (wr_grant[1] & second.row_last & (second.row.octave == 2'(o)));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | frame_restart) begin
      released <= '0;
      rows_done <= '0;
    end else begin
      released <= release_half;
      rows_done <= row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | frame_restart) begin
      raised <= '0;
      tile_retired <= '0;
      rows_written <= '0;
    end else begin
      for (int o = 0; o < OCTAVES; o++) begin
        if (raise[o]) begin
          raised[o] <= 1'b1;
          tile_retired[o] <= tile_retired[o] + 8'd1;
        end else if (released[o]) begin
          raised[o] <= 1'b0;
        end
        if (rows_done[o]) begin
          rows_written[o] <= rows_written[o] + 12'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drained <= 1'b0;
    end else begin
      drained <= (count == 5'd0) & decimator_idle & ~(|rows_done);
    end
  end

endmodule
