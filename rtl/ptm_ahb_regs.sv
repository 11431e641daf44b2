module ptm_ahb_regs (
  input  logic                                hclk,
  input  logic                                hresetn,
  input  logic                                test_mode,

  input  logic                                hsel,
  input  logic [11:0]                         haddr,
  input  logic [1:0]                          htrans,
  input  logic                                hwrite,
  input  logic [2:0]                          hsize,
  input  logic [31:0]                         hwdata,
  input  logic                                hready,
  output logic                                hreadyout,
  output logic                                hresp,
  output logic [31:0]                         hrdata,
  output logic                                irq,

  output logic                                config_req,
  input  logic                                config_ack,
  input  logic                                config_want,
  input  logic                                config_alive,
  output logic                                config_fresh,
  output logic                                config_enable,
  output logic [3:0]                          config_port_hold,
  output logic [6:0]                          config_width,
  output logic [10:0]                         config_height,

  input  logic                                status_req,
  output logic                                status_ack,
  input  logic [ptm_pkg::PORTS-1:0][31:0]     status_grant,
  input  logic [ptm_pkg::PORTS-1:0][31:0]     status_stall,
  input  logic [ptm_pkg::OCTAVES-1:0][11:0]   status_rows,
  input  logic [15:0]                         status_frame_count,
  input  logic [3:0]                          status_flags,
  input  logic [3:0]                          status_events
);

  import ptm_pkg::*;

  // word offsets
  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] WIDTH       = 10'h001;
  localparam logic [9:0] HEIGHT      = 10'h002;
  localparam logic [9:0] IRQ_ENABLE  = 10'h003;
  localparam logic [9:0] IRQ_STATUS  = 10'h004;
  localparam logic [9:0] STATUS      = 10'h005;
  localparam logic [9:0] FRAME_COUNT = 10'h006;
  localparam logic [9:0] ROWS        = 10'h008;
  localparam logic [9:0] GRANT       = 10'h010;
  localparam logic [9:0] STALL       = 10'h014;

  logic        reset;
  logic        phase_write;
  logic        phase_read;
  logic [9:0]  phase_address;

  logic        ctrl_enable;
  logic [3:0]  ctrl_port_hold;
  logic [6:0]  width;
  logic [10:0] height;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_status_next;

  logic        write_ctrl;
  logic        write_width;
  logic        write_height;
  logic        config_written;
  logic        config_dirty;
  logic        config_ack_sync;
  logic        config_want_sync;
  logic        config_alive_sync;
  logic        need_fresh;
  logic        settled;
  logic        send;
  logic        abandon;
  logic        held_clk;

  logic        status_req_sync;
  logic        capture;
  logic        captured;
  logic        shadow_valid;
  logic        shadow_clk;
  logic [PORTS-1:0][31:0]   shadow_grant;
  logic [PORTS-1:0][31:0]   shadow_stall;
  logic [OCTAVES-1:0][11:0] shadow_rows;
  logic [15:0] shadow_frame_count;
  logic [3:0]  shadow_flags;
  logic [3:0]  shadow_events;
  logic        config_busy;
  logic        carries_write;
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign reset = ~hresetn & ~test_mode;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  always_ff @(posedge hclk) begin
    if (reset) begin
      phase_write <= 1'b0;
      phase_read <= 1'b0;
      phase_address <= '0;
    end else begin
      phase_write <= hsel & htrans[1] & hready & hwrite & (hsize == 3'd2);
      phase_read <= hsel & htrans[1] & hready & ~hwrite;
      phase_address <= haddr[11:2];
    end
  end

  // configuration and interrupt registers
  assign write_ctrl = phase_write & (phase_address == CTRL);
  assign write_width = phase_write & (phase_address == WIDTH) & (hwdata != 32'd0) & (hwdata <= 32'd120);
  assign write_height = phase_write & (phase_address == HEIGHT) & (hwdata >= 32'd16) & (hwdata <= 32'd2047);
  assign config_written = write_ctrl | write_width | write_height;

  // an event that arrives with a clear of the same bit wins
  assign irq_enable_next = (phase_write & (phase_address == IRQ_ENABLE)) ? hwdata[3:0] : irq_enable;
  assign irq_status_next = (irq_status & ~((phase_write & (phase_address == IRQ_STATUS)) ? hwdata[3:0] : 4'd0)) |
                           (captured ? shadow_events : 4'd0);

  always_ff @(posedge hclk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
      ctrl_port_hold <= '0;
      width <= 7'd120;
      height <= 11'd1080;
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= hwdata[0];
        ctrl_port_hold <= hwdata[7:4];
      end
      if (write_width) begin
        width <= hwdata[6:0];
      end
      if (write_height) begin
        height <= hwdata[10:0];
      end
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      irq <= |(irq_enable_next & irq_status_next);
    end
  end

  // configuration crossing, register side
  ptm_sync u_config_ack_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  ptm_sync u_config_want_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in (config_want),
    .sync_out (config_want_sync)
  );

  // starts high, so that a core that runs through a register reset is not sent the reset values
  ptm_sync #(
    .RESET_VALUE (1'b1)
  ) u_config_alive_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in (config_alive),
    .sync_out (config_alive_sync)
  );

  // Written sets wait while the core is in reset, and a request under way is abandoned, so
  // that the core gets every write made meanwhile. The core may capture the held set for
  // three clk cycles after the request drops here, so no new set is loaded in the first cycle
  // after a reset or an abandoned request.
  // config_alive and config_want rise at the same clk edge, and their synchronizers may
  // resolve an hclk edge apart. The first set after a core reset is therefore decided by
  // config_alive_sync alone and always goes out marked fresh. config_want_sync only covers a
  // core reset too short for this side to see.
  assign send = ~config_req & ~config_ack_sync & config_alive_sync & settled &
                (need_fresh | config_want_sync | config_dirty);
  assign abandon = config_req & ~config_alive_sync;

  always_ff @(posedge hclk) begin
    if (reset) begin
      need_fresh <= 1'b0;
    end else if (~config_alive_sync) begin
      need_fresh <= 1'b1;
    end else if (send) begin
      need_fresh <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      settled <= 1'b0;
      config_req <= 1'b0;
      config_dirty <= 1'b0;
    end else begin
      settled <= ~abandon;
      if (send) begin
        config_req <= 1'b1;
      end else if (config_ack_sync | abandon) begin
        config_req <= 1'b0;
      end
      config_dirty <= (config_dirty & ~send) | config_written | (abandon & carries_write);
    end
  end

  // a set sent only because the core asked for one is not a written configuration
  always_ff @(posedge hclk) begin
    if (reset) begin
      carries_write <= 1'b0;
    end else if (send) begin
      carries_write <= config_dirty;
    end
  end

  ptm_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  // only a set sent after the core came out of reset ends the core's start-up
  always_ff @(posedge held_clk) begin
    config_fresh <= need_fresh | config_want_sync;
    config_enable <= ctrl_enable;
    config_port_hold <= ctrl_port_hold;
    config_width <= width;
    config_height <= height;
  end

  // status crossing, register side
  ptm_sync u_status_req_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  assign capture = status_req_sync & ~status_ack;

  always_ff @(posedge hclk) begin
    if (reset) begin
      status_ack <= 1'b0;
      captured <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      if (capture) begin
        status_ack <= 1'b1;
      end else if (~status_req_sync) begin
        status_ack <= 1'b0;
      end
      captured <= capture;
      // a core in reset drops the old snapshot, also one captured as its request falls
      if (~config_alive_sync) begin
        shadow_valid <= 1'b0;
      end else if (capture) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  // the snapshot is held by the core until acknowledged, so it is loaded unqualified
  ptm_clock_gate u_shadow_gate (
    .clk         (hclk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_grant <= status_grant;
    shadow_stall <= status_stall;
    shadow_rows <= status_rows;
    shadow_frame_count <= status_frame_count;
    shadow_flags <= status_flags;
    shadow_events <= status_events;
  end

  assign config_busy = config_dirty | (config_req & carries_write);

  // status registers read zero until the first snapshot after either reset
  always_comb begin
    status_value = '0;
    case (phase_address)
      STATUS:      status_value = {28'd0, shadow_flags};
      FRAME_COUNT: status_value = {16'd0, shadow_frame_count};
      default: begin
        for (int k = 0; k < 4; k++) begin
          if (phase_address == ROWS + 10'(k)) begin
            status_value = {20'd0, shadow_rows[k]};
          end
          if (phase_address == GRANT + 10'(k)) begin
            status_value = shadow_grant[k];
          end
          if (phase_address == STALL + 10'(k)) begin
            status_value = shadow_stall[k];
          end
        end
      end
    endcase
  end

  // read data
  always_comb begin
    read_value = shadow_valid ? status_value : 32'd0;
    case (phase_address)
      CTRL:        read_value = {24'd0, ctrl_port_hold, 3'd0, ctrl_enable};
      WIDTH:       read_value = {25'd0, width};
      HEIGHT:      read_value = {21'd0, height};
      IRQ_ENABLE:  read_value = {28'd0, irq_enable};
      IRQ_STATUS:  read_value = {28'd0, irq_status};
      STATUS:      read_value[4] = config_busy;
      default:     ;
    endcase
  end

  assign hrdata = phase_read ? read_value : 32'd0;

endmodule
