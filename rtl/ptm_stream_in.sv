module ptm_stream_in (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic        core_ready,
  input  logic [6:0]  cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        cfg_enable,

  output logic        frame_start_request,
  input  logic        frame_restart,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic [10:0] beat_row,
  output logic [6:0]  beat_column,
  output logic        beat_row_last,

  output logic        framing_error,
  output logic        overflow
);

  // input register, entry 0 is the head
  logic [1:0]       held_valid;
  logic [1:0][63:0] held_data;
  logic [1:0]       held_user;
  logic [1:0]       held_last;
  logic             ready_q;

  // frame state
  logic             frame_active;
  logic             frame_over;
  logic             requesting;
  logic [10:0]      row;
  logic [6:0]       column;

  logic             take;
  logic             head_valid;
  logic             head_user;
  logic             head_last;
  logic             line_start;
  logic             row_last;
  logic             frame_last_row;
  logic             early_start;
  logic             output_free;
  logic             start_now;
  logic             drop_now;
  logic             data_now;
  logic             pop;
  logic [1:0]       next_valid;
  logic             next_head_user;

  assign s_axis_tready = ready_q & ~core_reset;
  assign take = s_axis_tvalid & s_axis_tready;

  assign head_valid = held_valid[0];
  assign head_user = held_user[0];
  assign head_last = held_last[0];

  // head classification
  assign line_start = column == 7'd0;
  assign row_last = column == cfg_width - 7'd1;
  assign frame_last_row = row == cfg_height - 11'd1;
  assign early_start = line_start & (row != 11'd0);
  assign output_free = ~beat_valid | beat_ready;

  assign start_now = head_valid & ~requesting & head_user & (~frame_active | frame_over | early_start);
  assign drop_now = head_valid & ~requesting & ~head_user & (~frame_active | frame_over);
  assign data_now = head_valid & ~requesting & frame_active & ~frame_over & ~(head_user & early_start) & output_free;

  // a frame start that applies a cleared enable drops the held tuser beat
  assign pop = drop_now | data_now | (frame_restart & ~cfg_enable & head_valid);

  // input register
  always_comb begin
    next_valid = held_valid;
    next_head_user = held_user[0];
    if (pop) begin
      next_valid = {1'b0, held_valid[1]};
      next_head_user = held_user[1];
    end
    if (take) begin
      if (!next_valid[0]) begin
        next_valid[0] = 1'b1;
        next_head_user = s_axis_tuser;
      end else begin
        next_valid[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      held_data[0] <= held_data[1];
      held_user[0] <= held_user[1];
      held_last[0] <= held_last[1];
    end
    if (take) begin
      if (pop ? !held_valid[1] : !held_valid[0]) begin
        held_data[0] <= s_axis_tdata;
        held_user[0] <= s_axis_tuser;
        held_last[0] <= s_axis_tlast;
      end else begin
        held_data[1] <= s_axis_tdata;
        held_user[1] <= s_axis_tuser;
        held_last[1] <= s_axis_tlast;
      end
    end
  end

  // ready stays low while a tuser beat is held, so nothing queues behind a frame start
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      held_valid <= next_valid;
      ready_q <= core_ready & ~next_valid[1] & ~(next_valid[0] & next_head_user);
    end
  end

  // line and frame counts
  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_active <= 1'b0;
      frame_over <= 1'b0;
      requesting <= 1'b0;
      row <= '0;
      column <= '0;
    end else if (frame_restart) begin
      frame_active <= cfg_enable;
      frame_over <= 1'b0;
      requesting <= 1'b0;
      row <= '0;
      column <= '0;
    end else begin
      if (start_now) begin
        requesting <= 1'b1;
      end
      if (data_now) begin
        if (row_last) begin
          column <= '0;
          row <= row + 11'd1;
          if (frame_last_row) begin
            frame_over <= 1'b1;
          end
        end else begin
          column <= column + 7'd1;
        end
      end
    end
  end

  assign frame_start_request = requesting;

  // beat to the decimator
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else if (data_now) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_now) begin
      beat_data <= held_data[0];
      beat_row <= row;
      beat_column <= column;
      beat_row_last <= row_last;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      framing_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      framing_error <= (data_now & ((head_user & ~line_start) | (head_last != row_last))) |
                       (start_now & frame_active & ~frame_over);
      overflow <= drop_now & frame_active;
    end
  end

endmodule
