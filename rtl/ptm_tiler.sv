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

  // The queue is a 14-entry ring behind the two offer registers. New words always enter
  // the ring and the offer registers refill from its head, so the late grant from the
  // arbiter steers only the offer registers and the ring pointers.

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

  entry_t              incoming [OCTAVES];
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

  logic [OCTAVES-1:0][1:0] busy;
  logic [2:0]          new_words;
  logic [2:0]          new_before [OCTAVES];
  entry_t              ring_first;
  entry_t              ring_second;
  logic                granted;

  // three outcomes of the grant, each with its offer registers, ring pops and offer checks
  entry_t [2:0][1:0]   next_offer;
  logic [2:0][1:0]     next_full;
  logic [2:0][1:0]     next_ok;
  logic [2:0][1:0]     ring_pops;
  logic [1:0]          outcome;

  // words of the decimator, oldest octave first
  always_comb begin
    for (int o = 0; o < OCTAVES; o++) begin
      incoming[o].bank = bank_of(2'(o), word_row[o][3:0], word_column[o][0]);
      incoming[o].address = address_of(2'(o), word_row[o][3], word_column[o][6:1]);
      incoming[o].data = word_data[o];
      incoming[o].octave = 2'(o);
      incoming[o].half = word_row[o][3];
      incoming[o].tile_start = (word_row[o][2:0] == 3'd0) & (word_column[o] == 7'd0) & (word_row[o][10:4] != 7'd0);
      incoming[o].row_last = word_row_last[o];
    end
  end

  always_comb begin
    new_words = 3'd0;
    for (int o = OCTAVES - 1; o >= 0; o--) begin
      new_before[o] = new_words;
      new_words = new_words + {2'b00, word_valid[o]};
    end
  end

  // ring
  always_ff @(posedge clk) begin
    for (int o = 0; o < OCTAVES; o++) begin
      if (word_valid[o]) begin
        ring[ring_step(ring_tail, new_before[o])] <= incoming[o];
      end
    end
  end

  assign ring_first = ring[ring_head];
  assign ring_second = ring[ring_step(ring_head, 3'd1)];

  // band half release: a tile row's first word waits for its retirement and for idle readers
  always_comb begin
    for (int o = 0; o < OCTAVES; o++) begin
      for (int h = 0; h < 2; h++) begin
        busy[o][h] = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          busy[o][h] = busy[o][h] | half_busy[p][o][h];
        end
      end
    end
  end

  function automatic logic release_ok(input logic tile_start, input logic [1:0] octave, input logic half);
    return ~tile_start | (raised[octave] & ~busy[octave][half]);
  endfunction

  // outcome 0: no grant, 1: entry 0 granted, 2: entry 1 granted
  always_comb begin
    entry_t keep;
    logic   keep_full;
    for (int g = 0; g < 3; g++) begin
      if (g == 0) begin
        keep = offer[0];
        keep_full = offer_full[0];
        if (offer_full[1]) begin
          next_offer[g] = offer;
          next_full[g] = 2'b11;
          ring_pops[g] = 2'd0;
        end else if (offer_full[0]) begin
          next_offer[g] = {ring_first, offer[0]};
          next_full[g] = {ring_count != 4'd0, 1'b1};
          ring_pops[g] = ring_count != 4'd0 ? 2'd1 : 2'd0;
        end else begin
          next_offer[g] = {ring_second, ring_first};
          next_full[g] = {ring_count > 4'd1, ring_count != 4'd0};
          ring_pops[g] = ring_count > 4'd1 ? 2'd2 : {1'b0, ring_count != 4'd0};
        end
      end else begin
        keep = g == 1 ? offer[1] : offer[0];
        keep_full = g == 1 ? offer_full[1] : 1'b1;
        if (keep_full) begin
          next_offer[g] = {ring_first, keep};
          next_full[g] = {ring_count != 4'd0, 1'b1};
          ring_pops[g] = ring_count != 4'd0 ? 2'd1 : 2'd0;
        end else begin
          next_offer[g] = {ring_second, ring_first};
          next_full[g] = {ring_count > 4'd1, ring_count != 4'd0};
          ring_pops[g] = ring_count > 4'd1 ? 2'd2 : {1'b0, ring_count != 4'd0};
        end
      end
      next_ok[g][0] = next_full[g][0] & release_ok(next_offer[g][0].tile_start, next_offer[g][0].octave, next_offer[g][0].half);

      // the younger word passes an older one of its octave only within one row and tile row
      next_ok[g][1] = next_full[g][1] & release_ok(next_offer[g][1].tile_start, next_offer[g][1].octave, next_offer[g][1].half) &
                      ~((next_offer[g][0].octave == next_offer[g][1].octave) & (next_offer[g][1].row_last | next_offer[g][0].tile_start));
    end
  end

  assign outcome = wr_grant[0] ? 2'd1 : wr_grant[1] ? 2'd2 : 2'd0;
  assign granted = |wr_grant;

  always_ff @(posedge clk) begin
    offer <= next_offer[outcome];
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
      offer_full <= next_full[outcome];
      offer_ok <= next_ok[outcome];
      ring_head <= ring_step(ring_head, {1'b0, ring_pops[outcome]});
      ring_tail <= ring_step(ring_tail, new_words);
      ring_count <= ring_count + {1'b0, new_words} - {2'b00, ring_pops[outcome]};
      count <= count + {2'b00, new_words} - {4'd0, granted};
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

  // retirement and row counts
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
      raised <= '0;
      tile_retired <= '0;
      rows_written <= '0;
    end else begin
      for (int o = 0; o < OCTAVES; o++) begin
        if (raise[o]) begin
          raised[o] <= 1'b1;
          tile_retired[o] <= tile_retired[o] + 8'd1;
        end else if (release_half[o]) begin
          raised[o] <= 1'b0;
        end
        if (row_done[o]) begin
          rows_written[o] <= rows_written[o] + 12'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drained <= 1'b0;
    end else begin
      drained <= (count == 5'd0) & decimator_idle;
    end
  end

endmodule
