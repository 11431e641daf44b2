module ptm
  import ptm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         rd0_req_valid,
  output logic         rd0_req_ready,
  input  logic [1:0]   rd0_req_octave,
  input  logic [8:0]   rd0_req_col,
  input  logic [7:0]   rd0_req_row,
  input  logic         rd0_req_last,
  output logic         rd0_rsp_valid,
  input  logic         rd0_rsp_ready,
  output logic [127:0] rd0_rsp_data,
  output logic         rd0_rsp_last,
  output logic         rd0_rsp_error,

  input  logic         rd1_req_valid,
  output logic         rd1_req_ready,
  input  logic [1:0]   rd1_req_octave,
  input  logic [8:0]   rd1_req_col,
  input  logic [7:0]   rd1_req_row,
  input  logic         rd1_req_last,
  output logic         rd1_rsp_valid,
  input  logic         rd1_rsp_ready,
  output logic [127:0] rd1_rsp_data,
  output logic         rd1_rsp_last,
  output logic         rd1_rsp_error,

  input  logic         rd2_req_valid,
  output logic         rd2_req_ready,
  input  logic [1:0]   rd2_req_octave,
  input  logic [8:0]   rd2_req_col,
  input  logic [7:0]   rd2_req_row,
  input  logic         rd2_req_last,
  output logic         rd2_rsp_valid,
  input  logic         rd2_rsp_ready,
  output logic [127:0] rd2_rsp_data,
  output logic         rd2_rsp_last,
  output logic         rd2_rsp_error,

  input  logic         rd3_req_valid,
  output logic         rd3_req_ready,
  input  logic [1:0]   rd3_req_octave,
  input  logic [8:0]   rd3_req_col,
  input  logic [7:0]   rd3_req_row,
  input  logic         rd3_req_last,
  output logic         rd3_rsp_valid,
  input  logic         rd3_rsp_ready,
  output logic [127:0] rd3_rsp_data,
  output logic         rd3_rsp_last,
  output logic         rd3_rsp_error,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // core reset
  logic core_reset;

  ptm_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset         (core_reset)
  );

  // read ports
  logic [PORTS-1:0]                     req_valid;
  logic [PORTS-1:0]                     req_ready;
  logic [PORTS-1:0][1:0]                req_octave;
  logic [PORTS-1:0][COL_BITS-1:0]       req_col;
  logic [PORTS-1:0][TILE_ROW_BITS-1:0]  req_row;
  logic [PORTS-1:0]                     req_last;
  logic [PORTS-1:0]                     rsp_valid;
  logic [PORTS-1:0]                     rsp_ready;
  logic [PORTS-1:0][2*WORD_BITS-1:0]    rsp_data;
  logic [PORTS-1:0]                     rsp_last;
  logic [PORTS-1:0]                     rsp_error;

  assign req_valid = {rd3_req_valid, rd2_req_valid, rd1_req_valid, rd0_req_valid};
  assign req_octave = {rd3_req_octave, rd2_req_octave, rd1_req_octave, rd0_req_octave};
  assign req_col = {rd3_req_col, rd2_req_col, rd1_req_col, rd0_req_col};
  assign req_row = {rd3_req_row, rd2_req_row, rd1_req_row, rd0_req_row};
  assign req_last = {rd3_req_last, rd2_req_last, rd1_req_last, rd0_req_last};
  assign rsp_ready = {rd3_rsp_ready, rd2_rsp_ready, rd1_rsp_ready, rd0_rsp_ready};

  assign {rd3_req_ready, rd2_req_ready, rd1_req_ready, rd0_req_ready} = req_ready;
  assign {rd3_rsp_valid, rd2_rsp_valid, rd1_rsp_valid, rd0_rsp_valid} = rsp_valid;
  assign {rd3_rsp_data, rd2_rsp_data, rd1_rsp_data, rd0_rsp_data} = rsp_data;
  assign {rd3_rsp_last, rd2_rsp_last, rd1_rsp_last, rd0_rsp_last} = rsp_last;
  assign {rd3_rsp_error, rd2_rsp_error, rd1_rsp_error, rd0_rsp_error} = rsp_error;

  // write path
  logic                                 beat_valid;
  logic                                 beat_ready;
  logic [63:0]                          beat_data;
  logic [10:0]                          beat_row;
  logic [6:0]                           beat_column;
  logic                                 beat_row_last;
  logic                                 frame_start_request;
  logic                                 framing_error;
  logic                                 overflow;

  logic [OCTAVES-1:0]                   word_valid;
  logic [OCTAVES-1:0][63:0]             word_data;
  logic [OCTAVES-1:0][10:0]             word_row;
  logic [OCTAVES-1:0][6:0]              word_column;
  logic [OCTAVES-1:0]                   word_row_last;
  logic [4:0]                           queue_count;
  logic                                 decimator_idle;

  logic [1:0]                           wr_valid;
  logic [1:0][3:0]                      wr_bank;
  logic [1:0][ADDR_BITS-1:0]            wr_addr;
  logic [1:0][WORD_BITS-1:0]            wr_data;
  logic [1:0]                           wr_grant;
  logic [OCTAVES-1:0][ROW_COUNT_BITS-1:0] rows_written;
  logic [OCTAVES-1:0][TILE_ROW_BITS-1:0]  tile_retired;
  logic [PORTS-1:0][OCTAVES-1:0][1:0]   half_busy;
  logic                                 drained;

  // control
  logic                                 core_ready;
  logic [WIDTH_BITS-1:0]                cfg_width;
  logic [HEIGHT_BITS-1:0]               cfg_height;
  logic                                 cfg_enable;
  logic [PORTS-1:0]                     port_hold;
  logic                                 frame_restart;
  logic                                 admit_hold;
  logic                                 start_drained;
  logic [PORTS-1:0]                     window_active;
  logic [PORTS-1:0]                     last_admitted;
  logic [PORTS-1:0]                     port_granted;
  logic [PORTS-1:0]                     port_stalled;
  logic [PORTS-1:0]                     read_error;

  // clock domain crossings
  logic                                 config_req;
  logic                                 config_ack;
  logic                                 config_want;
  logic                                 config_alive;
  logic                                 config_fresh;
  logic                                 config_enable;
  logic [3:0]                           config_port_hold;
  logic [6:0]                           config_width;
  logic [10:0]                          config_height;
  logic                                 status_req;
  logic                                 status_ack;
  logic [PORTS-1:0][31:0]               status_grant;
  logic [PORTS-1:0][31:0]               status_stall;
  logic [OCTAVES-1:0][11:0]             status_rows;
  logic [15:0]                          status_frame_count;
  logic [3:0]                           status_flags;
  logic [3:0]                           status_events;

  ptm_stream_in u_stream_in (
    .clk                 (clk),
    .core_reset          (core_reset),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .core_ready          (core_ready),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_enable          (cfg_enable),
    .frame_start_request (frame_start_request),
    .frame_restart       (frame_restart),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_row            (beat_row),
    .beat_column         (beat_column),
    .beat_row_last       (beat_row_last),
    .framing_error       (framing_error),
    .overflow            (overflow)
  );

  ptm_decimator u_decimator (
    .clk            (clk),
    .core_reset     (core_reset),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_row       (beat_row),
    .beat_column    (beat_column),
    .beat_row_last  (beat_row_last),
    .queue_count    (queue_count),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_row       (word_row),
    .word_column    (word_column),
    .word_row_last  (word_row_last),
    .decimator_idle (decimator_idle)
  );

  ptm_tiler u_tiler (
    .clk            (clk),
    .core_reset     (core_reset),
    .frame_restart  (frame_restart),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_row       (word_row),
    .word_column    (word_column),
    .word_row_last  (word_row_last),
    .queue_count    (queue_count),
    .decimator_idle (decimator_idle),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .rows_written   (rows_written),
    .tile_retired   (tile_retired),
    .half_busy      (half_busy),
    .drained        (drained)
  );

  ptm_ctrl u_ctrl (
    .clk                 (clk),
    .core_reset          (core_reset),
    .test_mode           (test_mode),
    .config_req          (config_req),
    .config_ack          (config_ack),
    .config_want         (config_want),
    .config_alive        (config_alive),
    .config_fresh        (config_fresh),
    .config_enable       (config_enable),
    .config_port_hold    (config_port_hold),
    .config_width        (config_width),
    .config_height       (config_height),
    .status_req          (status_req),
    .status_ack          (status_ack),
    .status_grant        (status_grant),
    .status_stall        (status_stall),
    .status_rows         (status_rows),
    .status_frame_count  (status_frame_count),
    .status_flags        (status_flags),
    .status_events       (status_events),
    .core_ready          (core_ready),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_enable          (cfg_enable),
    .port_hold           (port_hold),
    .frame_start_request (frame_start_request),
    .frame_restart       (frame_restart),
    .admit_hold          (admit_hold),
    .start_drained       (start_drained),
    .drained             (drained),
    .window_active       (window_active),
    .last_admitted       (last_admitted),
    .rows_written        (rows_written),
    .port_granted        (port_granted),
    .port_stalled        (port_stalled),
    .read_error          (read_error),
    .framing_error       (framing_error),
    .overflow            (overflow)
  );

  // address generators
  logic [PORTS-1:0]                       lane_request;
  logic [PORTS-1:0][1:0][BANKS-1:0]       lane_banks;
  logic [PORTS-1:0][1:0][ADDR_BITS-1:0]   lane_address_even;
  logic [PORTS-1:0][1:0][ADDR_BITS-1:0]   lane_address_odd;
  logic [PORTS-1:0]                       grant;
  logic [PORTS-1:0]                       row_valid;
  row_control_t [PORTS-1:0]               row_control;
  logic [PORTS-1:0]                       response_popped;
  logic [LANES-1:0][WORD_BITS-1:0]        lane_data;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    ptm_agu u_agu (
      .clk               (clk),
      .core_reset        (core_reset),
      .req_valid         (req_valid[p]),
      .req_ready         (req_ready[p]),
      .req_octave        (req_octave[p]),
      .req_col           (req_col[p]),
      .req_row           (req_row[p]),
      .req_last          (req_last[p]),
      .core_ready        (core_ready),
      .cfg_width         (cfg_width),
      .cfg_height        (cfg_height),
      .port_hold         (port_hold[p]),
      .admit_hold        (admit_hold),
      .start_drained     (start_drained),
      .frame_restart     (frame_restart),
      .rows_written      (rows_written),
      .tile_retired      (tile_retired),
      .half_busy         (half_busy[p]),
      .request           (lane_request[p]),
      .lane_banks        (lane_banks[p]),
      .lane_address_even (lane_address_even[p]),
      .lane_address_odd  (lane_address_odd[p]),
      .grant             (grant[p]),
      .row_valid         (row_valid[p]),
      .row_control       (row_control[p]),
      .response_popped   (response_popped[p]),
      .window_active     (window_active[p]),
      .last_admitted     (last_admitted[p]),
      .port_granted      (port_granted[p]),
      .port_stalled      (port_stalled[p]),
      .read_error        (read_error[p])
    );

    ptm_align u_align (
      .clk             (clk),
      .core_reset      (core_reset),
      .test_mode       (test_mode),
      .row_valid       (row_valid[p]),
      .row_control     (row_control[p]),
      .lane_data       (lane_data[2*p +: 2]),
      .rsp_valid       (rsp_valid[p]),
      .rsp_ready       (rsp_ready[p]),
      .rsp_data        (rsp_data[p]),
      .rsp_last        (rsp_last[p]),
      .rsp_error       (rsp_error[p]),
      .response_popped (response_popped[p])
    );
  end

  // arbiter and banks
  logic [BANKS-1:0]                 bank_enable;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][ADDR_BITS-1:0]  bank_address;
  logic [BANKS-1:0][2:0]            bank_lane;
  logic [WORD_BITS-1:0]             write_data;
  logic [BANKS-1:0]                 read_valid;
  logic [BANKS-1:0][2:0]            read_lane;
  logic [BANKS-1:0][WORD_BITS-1:0]  read_data;

  ptm_arbiter u_arbiter (
    .clk               (clk),
    .core_reset        (core_reset),
    .request           (lane_request),
    .lane_banks        (lane_banks),
    .lane_address_even (lane_address_even),
    .lane_address_odd  (lane_address_odd),
    .grant             (grant),
    .wr_valid          (wr_valid),
    .wr_bank           (wr_bank),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_grant          (wr_grant),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_lane         (bank_lane),
    .write_data        (write_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    ptm_bank u_bank (
      .clk             (clk),
      .core_reset      (core_reset),
      .test_mode       (test_mode),
      .command_enable  (bank_enable[b]),
      .command_write   (bank_write[b]),
      .command_address (bank_address[b]),
      .command_lane    (bank_lane[b]),
      .write_data      (write_data),
      .read_valid      (read_valid[b]),
      .read_lane       (read_lane[b]),
      .read_data       (read_data[b])
    );
  end

  logic [LANES-1:0][1:0] lane_shift;
  logic [LANES-1:0]      lane_left_odd;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_shift[lane] = row_control[lane / 2].lane[lane % 2].shift;
      lane_left_odd[lane] = row_control[lane / 2].lane[lane % 2].left_odd;
    end
  end

  ptm_crossbar u_crossbar (
    .clk           (clk),
    .read_valid    (read_valid),
    .read_lane     (read_lane),
    .read_data     (read_data),
    .lane_shift    (lane_shift),
    .lane_left_odd (lane_left_odd),
    .lane_data     (lane_data)
  );

  // registers
  ptm_ahb_regs u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .config_req         (config_req),
    .config_ack         (config_ack),
    .config_want        (config_want),
    .config_alive       (config_alive),
    .config_fresh       (config_fresh),
    .config_enable      (config_enable),
    .config_port_hold   (config_port_hold),
    .config_width       (config_width),
    .config_height      (config_height),
    .status_req         (status_req),
    .status_ack         (status_ack),
    .status_grant       (status_grant),
    .status_stall       (status_stall),
    .status_rows        (status_rows),
    .status_frame_count (status_frame_count),
    .status_flags       (status_flags),
    .status_events      (status_events)
  );

endmodule
