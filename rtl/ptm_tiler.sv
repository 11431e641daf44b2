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

  // new words enter a ring and the two offer registers refill from its head, so the late
  // grant steers only the offer registers and the ring pointers

  localparam int RING = WRITE_QUEUE_DEPTH - 2;

  typedef struct packed {
    logic [3:0]  bank;
    logic [7:0]  address;
    logic [63:0] data;
    logic [1:0]  octave;
    logic        half;
    logic        tile_start;
    logic        row_last;
  } entry_t;

  function automatic logic [3:0] ring_step(input logic [3:0] index, input logic [2:0] step);
    logic [4:0] sum;
    sum = {1'b0, index} + {2'b00, step};
    return sum >= 5'(RING) ? 4'(sum - 5'(RING)) : sum[3:0];
  endfunction

  entry_t              incoming [2];
  entry_t              ring [RING];
  logic [3:0]          ring_head;
  logic [3:0]          ring_tail;
  logic [3:0]          ring_count;
  logic [4:0]          count;
  entry_t [1:0]        offer;
  logic [1:0]          offer_full;
  logic [1:0]          offer_ok;
  logic [OCTAVES-1:0]  raised;
  logic [OCTAVES-1:0]  raise;
  logic [OCTAVES-1:0]  release_half;
  logic [OCTAVES-1:0]  row_done;
  logic [OCTAVES-1:0]  released;
  logic [OCTAVES-1:0]  rows_done;

  logic [2*OCTAVES-1:0] busy;
  logic                upper_valid;
  logic [1:0]          upper_octave;
  logic [1:0]          new_words;
  entry_t              ring_first;
  entry_t              ring_second;
  logic                granted;

  // three outcomes of the grant, each with its offer registers, ring pops and offer checks
  entry_t [2:0][1:0]   next_offer;
  logic [2:0][1:0]     next_full;
  logic [2:0][1:0]     next_ok;
  logic [2:0][1:0]     ring_pops;
  logic [2:0][3:0]     next_head;
  logic [2:0][3:0]     next_ring_count;
  logic [4:0]          count_kept;
  logic [4:0]          count_granted;

  // the decimator sends at most one word of octaves 1 to 3 in a cycle
  assign upper_valid = |word_valid[3:1];
  assign upper_octave = word_valid[1] ? 2'd1 : word_valid[2] ? 2'd2 : 2'd3;

  function automatic entry_t new_entry(input logic [1:0] octave, input logic [10:0] row, input logic [6:0] column,
                                       input logic [63:0] data, input logic row_last);
    entry_t entry;
    entry.bank = bank_of(octave, row[3:0], column[0]);
    entry.address = address_of(octave, row[3], column[6:1]);
    entry.data = data;
    entry.octave = octave;
    entry.half = row[3];
    entry.tile_start = (row[2:0] == 3'd0) & (column == 7'd0) & (row[10:4] != 7'd0);
    entry.row_last = row_last;
    return entry;
  endfunction

  assign incoming[0] = new_entry(2'd0, word_row[0], word_column[0], word_data[0], word_row_last[0]);
  assign incoming[1] = new_entry(upper_octave, word_row[upper_octave], word_column[upper_octave],
                                 word_data[upper_octave], word_row_last[upper_octave]);
  assign new_words = {1'b0, word_valid[0]} + {1'b0, upper_valid};

  // ring
  always_ff @(posedge clk) begin
    for (int i = 0; i < RING; i++) begin
      if ((4'(i) == ring_tail) & (word_valid[0] | upper_valid)) begin
        ring[i] <= word_valid[0] ? incoming[0] : incoming[1];
      end else if ((4'(i) == ring_step(ring_tail, 3'd1)) & word_valid[0] & upper_valid) begin
        ring[i] <= incoming[1];
      end
    end
  end

  assign ring_first = ring[ring_head];
  assign ring_second = ring[ring_step(ring_head, 3'd1)];

  // band half release: a tile row's first word waits for its retirement and for idle readers
  for (genvar o = 0; o < OCTAVES; o++) begin : gen_busy
    for (genvar h = 0; h < 2; h++) begin : gen_half
      assign busy[2*o + h] = half_busy[3][o][h] | half_busy[2][o][h] | half_busy[1][o][h] | half_busy[0][o][h];
    end
  end

  function automatic logic release_ok(input logic tile_start, input logic [1:0] octave, input logic half);
    return ~tile_start | (raised[octave] & ~busy[{octave, half}]);
  endfunction

  // outcome 0: no grant, 1: entry 0 granted, 2: entry 1 granted
  for (genvar g = 0; g < 3; g++) begin : gen_outcome
    entry_t keep;
    logic   keep_full;

    assign keep = g == 1 ? offer[1] : offer[0];
    assign keep_full = g == 1 ? offer_full[1] : 1'b1;

    always_comb begin
      if (g == 0 && offer_full[1]) begin
        next_offer[g] = offer;
        next_full[g] = 2'b11;
        ring_pops[g] = 2'd0;
      end else if (g == 0 ? offer_full[0] : keep_full) begin
        next_offer[g] = {ring_first, keep};
        next_full[g] = {ring_count != 4'd0, 1'b1};
        ring_pops[g] = ring_count != 4'd0 ? 2'd1 : 2'd0;
      end else begin
        next_offer[g] = {ring_second, ring_first};
        next_full[g] = {ring_count > 4'd1, ring_count != 4'd0};
        ring_pops[g] = ring_count > 4'd1 ? 2'd2 : {1'b0, ring_count != 4'd0};
      end
    end

    assign next_head[g] = ring_step(ring_head, {1'b0, ring_pops[g]});
    assign next_ring_count[g] = ring_count + {2'b00, new_words} - {2'b00, ring_pops[g]};
    assign next_ok[g][0] = next_full[g][0] &
                           release_ok(next_offer[g][0].tile_start, next_offer[g][0].octave, next_offer[g][0].half);

    // the younger word passes an older one of its octave only within one row and tile row
    assign next_ok[g][1] = next_full[g][1] &
                           release_ok(next_offer[g][1].tile_start, next_offer[g][1].octave, next_offer[g][1].half) &
                           ~((next_offer[g][0].octave == next_offer[g][1].octave) &
                             (next_offer[g][1].row_last | next_offer[g][0].tile_start));
  end

  // the grant arrives late in the cycle and only selects among finished candidates
  assign granted = |wr_grant;
  assign count_kept = count + {3'b000, new_words};
  assign count_granted = count_kept - 5'd1;

  always_ff @(posedge clk) begin
    offer <= wr_grant[0] ? next_offer[1] : wr_grant[1] ? next_offer[2] : next_offer[0];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      offer_full <= 2'b00;
      offer_ok <= 2'b00;
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
      count <= '0;
    end else begin
      offer_full <= wr_grant[0] ? next_full[1] : wr_grant[1] ? next_full[2] : next_full[0];
      offer_ok <= wr_grant[0] ? next_ok[1] : wr_grant[1] ? next_ok[2] : next_ok[0];
      ring_head <= wr_grant[0] ? next_head[1] : wr_grant[1] ? next_head[2] : next_head[0];
      ring_tail <= ring_step(ring_tail, {1'b0, new_words});
      ring_count <= wr_grant[0] ? next_ring_count[1] : wr_grant[1] ? next_ring_count[2] : next_ring_count[0];
      count <= granted ? count_granted : count_kept;
    end
  end

  assign queue_count = count;

  // write port
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      wr_valid[k] = offer_ok[k];
      wr_bank[k] = offer[k].bank;
      wr_addr[k] = offer[k].address;
      wr_data[k] = offer[k].data;
    end
  end

  // retirement and row counts, a cycle after the grant so that the grant meets only a register
  always_comb begin
    for (int o = 0; o < OCTAVES; o++) begin
      raise[o] = ~raised[o] & ((offer_full[0] & offer[0].tile_start & (offer[0].octave == 2'(o))) |
                               (offer_full[1] & offer[1].tile_start & (offer[1].octave == 2'(o))));
      release_half[o] = (wr_grant[0] & offer[0].tile_start & (offer[0].octave == 2'(o))) |
                        (wr_grant[1] & offer[1].tile_start & (offer[1].octave == 2'(o)));
      row_done[o] = (wr_grant[0] & offer[0].row_last & (offer[0].octave == 2'(o))) |
                    (wr_grant[1] & offer[1].row_last & (offer[1].octave == 2'(o)));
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
