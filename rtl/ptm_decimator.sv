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

  // the stages never stall, so a beat is taken only when the write queue has room for four
  // words beyond those in flight, and not while it would meet an earlier beat on line memory 1
  // or at the output

  function automatic logic [7:0] pixel_mean(input logic [8:0] left, input logic [8:0] right);
    return 8'(({1'b0, left} + {1'b0, right} + 10'd2) >> 2);
  endfunction

  function automatic logic [71:0] column_sums(input logic [63:0] upper, input logic [63:0] lower);
    logic [71:0] sums;
    for (int k = 0; k < 8; k++) begin
      sums[9*k +: 9] = {1'b0, upper[8*k +: 8]} + {1'b0, lower[8*k +: 8]};
    end
    return sums;
  endfunction

  function automatic logic [31:0] half_word(input logic [71:0] sums);
    logic [31:0] pixels;
    for (int m = 0; m < 4; m++) begin
      pixels[8*m +: 8] = pixel_mean(sums[18*m +: 9], sums[18*m + 9 +: 9]);
    end
    return pixels;
  endfunction

  logic [4:0]  reserved;
  logic        has_octave1;
  logic        has_octave2;
  logic        has_octave3;
  logic        room;
  logic        clash;
  logic        accept;
  logic [2:0]  accept_words;
  logic [2:0]  leaving_words;

  // stage a: beat, octave 0 word, line memory 0 pins
  logic        a_valid;
  logic [63:0] a_data;
  logic [10:0] a_row;
  logic [6:0]  a_column;
  logic        a_last;

  // stage b: odd row beat, previous even row read
  logic        b_valid;
  logic [63:0] b_data;
  logic [10:1] b_row;
  logic [6:0]  b_column;
  logic        b_last;
  logic [63:0] line0_read;

  // stage c: octave 1 half word
  logic        c_valid;
  logic [71:0] c_sums;
  logic [10:1] c_row;
  logic [6:0]  c_column;
  logic        c_last;
  logic        c_has_octave2;
  logic        c_has_octave3;
  logic [31:0] c_half;
  logic [31:0] hold1;
  logic        c_emit;
  logic [63:0] c_word;

  // stage d: octave 1 word, line memory 1 access
  logic        d_valid;
  logic [63:0] d_data;
  logic [9:0]  d_row;
  logic [5:0]  d_column;
  logic        d_last;

  // stage e: odd octave 1 row, previous octave 1 row read
  logic        e_valid;
  logic [63:0] e_data;
  logic [9:1]  e_row;
  logic [5:0]  e_column;
  logic        e_last;
  logic [63:0] line1_read;

  // stage f: octave 2 half word
  logic        f_valid;
  logic [71:0] f_sums;
  logic [9:1]  f_row;
  logic [5:0]  f_column;
  logic        f_last;
  logic        f_has_octave3;
  logic [31:0] f_half;
  logic [31:0] hold2;
  logic        f_emit;
  logic [63:0] f_word;

  // stage g: octave 2 word, line memory 1 access
  logic        g_valid;
  logic [63:0] g_data;
  logic [8:0]  g_row;
  logic [4:0]  g_column;
  logic        g_last;

  // stage h: odd octave 2 row, previous octave 2 row read
  logic        h_valid;
  logic [63:0] h_data;
  logic [8:1]  h_row;
  logic [4:0]  h_column;
  logic        h_last;

  // stage i: octave 3 half word
  logic        i_valid;
  logic [71:0] i_sums;
  logic [8:1]  i_row;
  logic [4:0]  i_column;
  logic        i_last;
  logic [31:0] i_half;
  logic [31:0] hold3;
  logic        i_emit;
  logic [63:0] i_word;

  // stage j: octave 3 word
  logic        j_valid;
  logic [63:0] j_data;
  logic [7:0]  j_row;
  logic [3:0]  j_column;
  logic        j_last;

  // line memory 1 pins
  logic        line1_enable;
  logic        line1_write;
  logic [7:0]  line1_address;
  logic [63:0] line1_data;

  // admission: line memory 1 serves octave 1 three cycles after a beat and octave 2 six
  // cycles after, and the octave 3 word leaves after nine, so at most one word of octaves 1
  // to 3 leaves in a cycle
  assign has_octave1 = beat_row[0] & (beat_column[0] | beat_row_last);
  assign has_octave2 = (&beat_row[1:0]) & ((&beat_column[1:0]) | beat_row_last);
  assign has_octave3 = (&beat_row[2:0]) & ((&beat_column[2:0]) | beat_row_last);
  assign room = ({1'b0, queue_count} + {1'b0, reserved}) <= 6'd12;
  assign clash = (has_octave1 & c_valid & c_has_octave2) |
                 (has_octave2 & c_valid & c_has_octave3) |
                 (has_octave1 & f_valid & f_has_octave3);
  assign beat_ready = room & ~clash & ~core_reset;
  assign accept = beat_valid & beat_ready;

  assign accept_words = accept ? 3'd1 + {2'b00, has_octave1} + {2'b00, has_octave2} + {2'b00, has_octave3} : 3'd0;
  assign leaving_words = {2'b00, a_valid} + {2'b00, d_valid} + {2'b00, g_valid} + {2'b00, j_valid};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {2'b00, accept_words} - {2'b00, leaving_words};
    end
  end

  assign decimator_idle = (reserved == 5'd0) & ~beat_valid;

  // stage a
  always_ff @(posedge clk) begin
    if (core_reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a_data <= beat_data;
      a_row <= beat_row;
      a_column <= beat_column;
      a_last <= beat_row_last;
    end
  end

  // even rows are stored, odd rows read the row above
  ptm_sram u_line0 (
    .clk        (clk),
    .enable     (a_valid),
    .write      (~a_row[0]),
    .address    ({1'b0, a_column}),
    .write_data (a_data),
    .read_data  (line0_read)
  );

  // stage b
  always_ff @(posedge clk) begin
    if (core_reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & a_row[0];
    end
  end

  always_ff @(posedge clk) begin
    b_data <= a_data;
    b_row <= a_row[10:1];
    b_column <= a_column;
    b_last <= a_last;
  end

  // stage c
  always_ff @(posedge clk) begin
    if (core_reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_sums <= column_sums(line0_read, b_data);
    c_row <= b_row;
    c_column <= b_column;
    c_last <= b_last;
  end

  assign c_has_octave2 = c_row[1] & ((&c_column[1:0]) | c_last);
  assign c_has_octave3 = (&c_row[2:1]) & ((&c_column[2:0]) | c_last);
  assign c_half = half_word(c_sums);
  assign c_emit = c_valid & (c_column[0] | c_last);
  assign c_word = c_column[0] ? {c_half, hold1} : {32'd0, c_half};

  always_ff @(posedge clk) begin
    if (c_valid & ~c_column[0]) begin
      hold1 <= c_half;
    end
  end

  // stage d
  always_ff @(posedge clk) begin
    if (core_reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_emit;
    end
  end

  always_ff @(posedge clk) begin
    d_data <= c_word;
    d_row <= c_row;
    d_column <= c_column[6:1];
    d_last <= c_last;
  end

  // line memory 1: octave 1 at base 0, octave 2 at base 64
  always_ff @(posedge clk) begin
    if (core_reset) begin
      line1_enable <= 1'b0;
    end else begin
      line1_enable <= c_emit | f_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (f_emit) begin
      line1_write <= ~f_row[1];
      line1_address <= {3'b010, f_column[5:1]};
      line1_data <= f_word;
    end else begin
      line1_write <= ~c_row[1];
      line1_address <= {2'b00, c_column[6:1]};
      line1_data <= c_word;
    end
  end

  ptm_sram u_line1 (
    .clk        (clk),
    .enable     (line1_enable),
    .write      (line1_write),
    .address    (line1_address),
    .write_data (line1_data),
    .read_data  (line1_read)
  );

  // stage e
  always_ff @(posedge clk) begin
    if (core_reset) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid & d_row[0];
    end
  end

  always_ff @(posedge clk) begin
    e_data <= d_data;
    e_row <= d_row[9:1];
    e_column <= d_column;
    e_last <= d_last;
  end

  // stage f
  always_ff @(posedge clk) begin
    if (core_reset) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    f_sums <= column_sums(line1_read, e_data);
    f_row <= e_row;
    f_column <= e_column;
    f_last <= e_last;
  end

  assign f_has_octave3 = f_row[1] & ((&f_column[1:0]) | f_last);
  assign f_half = half_word(f_sums);
  assign f_emit = f_valid & (f_column[0] | f_last);
  assign f_word = f_column[0] ? {f_half, hold2} : {32'd0, f_half};

  always_ff @(posedge clk) begin
    if (f_valid & ~f_column[0]) begin
      hold2 <= f_half;
    end
  end

  // stage g
  always_ff @(posedge clk) begin
    if (core_reset) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= f_emit;
    end
  end

  always_ff @(posedge clk) begin
    g_data <= f_word;
    g_row <= f_row;
    g_column <= f_column[5:1];
    g_last <= f_last;
  end

  // stage h
  always_ff @(posedge clk) begin
    if (core_reset) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= g_valid & g_row[0];
    end
  end

  always_ff @(posedge clk) begin
    h_data <= g_data;
    h_row <= g_row[8:1];
    h_column <= g_column;
    h_last <= g_last;
  end

  // stage i
  always_ff @(posedge clk) begin
    if (core_reset) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= h_valid;
    end
  end

  always_ff @(posedge clk) begin
    i_sums <= column_sums(line1_read, h_data);
    i_row <= h_row;
    i_column <= h_column;
    i_last <= h_last;
  end

  assign i_half = half_word(i_sums);
  assign i_emit = i_valid & (i_column[0] | i_last);
  assign i_word = i_column[0] ? {i_half, hold3} : {32'd0, i_half};

  always_ff @(posedge clk) begin
    if (i_valid & ~i_column[0]) begin
      hold3 <= i_half;
    end
  end

  // stage j
  always_ff @(posedge clk) begin
    if (core_reset) begin
      j_valid <= 1'b0;
    end else begin
      j_valid <= i_emit;
    end
  end

  always_ff @(posedge clk) begin
    j_data <= i_word;
    j_row <= i_row;
    j_column <= i_column[4:1];
    j_last <= i_last;
  end

  // words of every octave
  assign word_valid = {j_valid, g_valid, d_valid, a_valid};
  assign word_data = {j_data, g_data, d_data, a_data};
  assign word_row = {{3'd0, j_row}, {2'd0, g_row}, {1'b0, d_row}, a_row};
  assign word_column = {{3'd0, j_column}, {2'd0, g_column}, {1'b0, d_column}, a_column};
  assign word_row_last = {j_last, g_last, d_last, a_last};

endmodule
