module ptm_ctrl (
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                test_mode,

  input  logic                                config_req,
  output logic                                config_ack,
  output logic                                config_want,
  output logic                                config_alive,
  input  logic                                config_fresh,
  input  logic                                config_enable,
  input  logic [3:0]                          config_port_hold,
  input  logic [6:0]                          config_width,
  input  logic [10:0]                         config_height,

  output logic                                status_req,
  input  logic                                status_ack,
  output logic [ptm_pkg::PORTS-1:0][31:0]     status_grant,
  output logic [ptm_pkg::PORTS-1:0][31:0]     status_stall,
  output logic [ptm_pkg::OCTAVES-1:0][11:0]   status_rows,
  output logic [15:0]                         status_frame_count,
  output logic [3:0]                          status_flags,
  output logic [3:0]                          status_events,

  output logic                                core_ready,
  output logic [6:0]                          cfg_width,
  output logic [10:0]                         cfg_height,
  output logic                                cfg_enable,
  output logic [ptm_pkg::PORTS-1:0]           port_hold,

  input  logic                                frame_start_request,
  output logic                                frame_restart,
  output logic                                admit_hold,
  output logic                                start_drained,
  input  logic                                drained,
  input  logic [ptm_pkg::PORTS-1:0]           window_active,
  input  logic [ptm_pkg::PORTS-1:0]           last_admitted,

  input  logic [ptm_pkg::OCTAVES-1:0][11:0]   rows_written,
  input  logic [ptm_pkg::PORTS-1:0]           port_granted,
  input  logic [ptm_pkg::PORTS-1:0]           port_stalled,
  input  logic [ptm_pkg::PORTS-1:0]           read_error,
  input  logic                                framing_error,
  input  logic                                overflow
);

  import ptm_pkg::*;

  logic        config_req_sync;
  logic        capture;
  logic        captured;
  logic        received_clk;
  logic        received_fresh;
  logic        received_enable;
  logic [3:0]  received_port_hold;
  logic [6:0]  received_width;
  logic [10:0] received_height;

  logic        start_frame;
  logic        apply;
  logic        applied_clk;
  logic        started;
  logic        frame_open;
  logic        frame_complete;
  logic        rows_complete;
  logic        rows_complete_q;
  logic        frame_done;
  logic [15:0] frame_count;

  logic [2*PORTS-1:0]       count_events;
  logic [2*PORTS-1:0][15:0] count_low;
  logic [2*PORTS-1:0][15:0] count_high;
  logic [2*PORTS-1:0]       count_carry;
  logic [PORTS-1:0][31:0]   grant_count;
  logic [PORTS-1:0][31:0]   stall_count;
  logic [3:0]  new_events;
  logic [3:0]  pending_events;
  logic        status_ack_sync;
  logic [3:0]  settle_count;
  logic        settled;
  logic        snapshot;
  logic        snapshot_clk;

  // configuration crossing, core side
  ptm_sync u_config_req_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (config_req),
    .sync_out (config_req_sync)
  );

  assign capture = config_req_sync & ~config_ack;

  // The core asks once its reset has ended. A set sent before the core asked is applied but
  // leaves the ready outputs low, because a write may have followed it during the reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_ack <= 1'b0;
      config_want <= 1'b0;
      config_alive <= 1'b0;
      captured <= 1'b0;
    end else begin
      if (capture) begin
        config_ack <= 1'b1;
      end else if (~config_req_sync) begin
        config_ack <= 1'b0;
      end
      config_alive <= 1'b1;
      if (capture & config_fresh) begin
        config_want <= 1'b0;
      end else if (~config_alive) begin
        config_want <= 1'b1;
      end
      captured <= capture;
    end
  end

  // the received set is held by the register side until acknowledged, so it is loaded unqualified
  ptm_clock_gate u_received_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk) begin
    received_fresh <= config_fresh;
    received_enable <= config_enable;
    received_port_hold <= config_port_hold;
    received_width <= config_width;
    received_height <= config_height;
  end

  // applied configuration
  assign start_frame = frame_start_request & ~frame_restart & core_ready & drained & ~(|window_active) &
                       (~frame_open | (&(~port_hold | last_admitted)));
  // until the first frame start no frame depends on the applied set, so each set applies on arrival
  assign apply = start_frame | (captured & ~started);

  ptm_clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (apply | core_reset),
    .test_enable (test_mode),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (core_reset) begin
      cfg_enable <= 1'b0;
      port_hold <= '0;
      cfg_width <= '0;
      cfg_height <= '0;
    end else begin
      cfg_enable <= received_enable;
      port_hold <= received_port_hold;
      cfg_width <= received_width;
      cfg_height <= received_height;
    end
  end

  // frame start and completion
  assign rows_complete = (rows_written[0] == {1'b0, cfg_height}) &
                         (rows_written[1] == {2'b00, cfg_height[10:1]}) &
                         (rows_written[2] == {3'b000, cfg_height[10:2]}) &
                         (rows_written[3] == {4'b0000, cfg_height[10:3]});

  // the row counts of the old frame stay visible while the restart pulse is high
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows_complete_q <= 1'b0;
    end else begin
      rows_complete_q <= rows_complete & ~frame_restart;
    end
  end

  assign frame_done = frame_open & ~frame_complete & ~frame_restart & rows_complete_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
      started <= 1'b0;
      frame_restart <= 1'b0;
      admit_hold <= 1'b0;
      start_drained <= 1'b0;
      frame_open <= 1'b0;
      frame_complete <= 1'b0;
      frame_count <= '0;
    end else begin
      if (captured & received_fresh) begin
        core_ready <= 1'b1;
      end
      if (start_frame) begin
        started <= 1'b1;
      end
      frame_restart <= start_frame;
      admit_hold <= frame_start_request & ~start_frame & ~frame_restart;
      start_drained <= frame_open & frame_start_request & drained & ~start_frame & ~frame_restart;
      if (start_frame) begin
        frame_open <= received_enable;
        frame_complete <= 1'b0;
      end else if (frame_done) begin
        frame_complete <= 1'b1;
      end
      if (frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // status counters, each in two halves with the carry prepared a cycle ahead
  assign count_events = {port_stalled, port_granted};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_low <= '0;
      count_high <= '0;
      count_carry <= '0;
    end else begin
      for (int c = 0; c < 2 * PORTS; c++) begin
        if (count_events[c]) begin
          count_low[c] <= count_low[c] + 16'd1;
          count_carry[c] <= count_low[c] == 16'hfffe;
          if (count_carry[c]) begin
            count_high[c] <= count_high[c] + 16'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_count[p] = {count_high[p], count_low[p]};
      stall_count[p] = {count_high[PORTS + p], count_low[PORTS + p]};
    end
  end

  // status crossing, core side
  ptm_sync u_status_ack_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  // the register side may sample the old snapshot for three hclk periods after a core
  // reset, so the first new one waits 15 cycles
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_count <= '0;
    end else if (~settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;
  assign snapshot = ~status_req & ~status_ack_sync & settled;
  assign new_events = {|read_error, overflow, framing_error, frame_done};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_req <= 1'b0;
      pending_events <= '0;
    end else begin
      if (snapshot) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end
      pending_events <= snapshot ? 4'd0 : pending_events | new_events;
    end
  end

  ptm_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_grant <= grant_count;
    status_stall <= stall_count;
    status_rows <= rows_written;
    status_frame_count <= frame_count;
    status_flags <= {cfg_enable, frame_complete, frame_open, core_ready};
    status_events <= pending_events | new_events;
  end

endmodule
