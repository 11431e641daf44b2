`timescale 1ns/1ps

module ptm_tb;
  import ptm_tb_pkg::*;

  localparam longint EVENT_DELAY = 300;
  localparam longint CONFIG_SETTLE = 60;
  localparam longint SNAPSHOT_AGE = 100;
  localparam int STATUS_DROP = 40;
  localparam int MAX_FAILURES = 40;
  localparam longint ROW_AGE = 20;

  real clk_period;
  real hclk_period;
  string test;
  int seed;
  ptm_random rng;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  wire s_axis_tready;

  logic [3:0] req_valid;
  logic [1:0] req_octave [PORTS];
  logic [8:0] req_col [PORTS];
  logic [7:0] req_row [PORTS];
  logic [3:0] req_last;
  logic [3:0] rsp_ready;
  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [3:0] rsp_last;
  wire [3:0] rsp_error;
  wire [127:0] rsp_data [PORTS];

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;

  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  ptm dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .rd0_req_valid(req_valid[0]),
    .rd0_req_ready(req_ready[0]),
    .rd0_req_octave(req_octave[0]),
    .rd0_req_col(req_col[0]),
    .rd0_req_row(req_row[0]),
    .rd0_req_last(req_last[0]),
    .rd0_rsp_valid(rsp_valid[0]),
    .rd0_rsp_ready(rsp_ready[0]),
    .rd0_rsp_data(rsp_data[0]),
    .rd0_rsp_last(rsp_last[0]),
    .rd0_rsp_error(rsp_error[0]),
    .rd1_req_valid(req_valid[1]),
    .rd1_req_ready(req_ready[1]),
    .rd1_req_octave(req_octave[1]),
    .rd1_req_col(req_col[1]),
    .rd1_req_row(req_row[1]),
    .rd1_req_last(req_last[1]),
    .rd1_rsp_valid(rsp_valid[1]),
    .rd1_rsp_ready(rsp_ready[1]),
    .rd1_rsp_data(rsp_data[1]),
    .rd1_rsp_last(rsp_last[1]),
    .rd1_rsp_error(rsp_error[1]),
    .rd2_req_valid(req_valid[2]),
    .rd2_req_ready(req_ready[2]),
    .rd2_req_octave(req_octave[2]),
    .rd2_req_col(req_col[2]),
    .rd2_req_row(req_row[2]),
    .rd2_req_last(req_last[2]),
    .rd2_rsp_valid(rsp_valid[2]),
    .rd2_rsp_ready(rsp_ready[2]),
    .rd2_rsp_data(rsp_data[2]),
    .rd2_rsp_last(rsp_last[2]),
    .rd2_rsp_error(rsp_error[2]),
    .rd3_req_valid(req_valid[3]),
    .rd3_req_ready(req_ready[3]),
    .rd3_req_octave(req_octave[3]),
    .rd3_req_col(req_col[3]),
    .rd3_req_row(req_row[3]),
    .rd3_req_last(req_last[3]),
    .rd3_rsp_valid(rsp_valid[3]),
    .rd3_rsp_ready(rsp_ready[3]),
    .rd3_rsp_data(rsp_data[3]),
    .rd3_rsp_last(rsp_last[3]),
    .rd3_rsp_error(rsp_error[3]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures

  int failures;
  longint cycle;
  longint watchdog_cycles;

  function automatic string now();
    return $sformatf("%0.3f ns (cycle %0d)", $realtime, cycle);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL at %s: %s", now(), message);
  endfunction

  function automatic void note(string message);
    $display("note at %s: %s", now(), message);
  endfunction

  // register side model

  logic [31:0] reg_ctrl;
  logic [31:0] reg_width;
  logic [31:0] reg_height;
  logic [31:0] reg_irq_enable;
  logic [31:0] sent_ctrl;
  logic [31:0] sent_width;
  logic [31:0] sent_height;
  longint sent_cycle;
  longint config_write_cycle;
  bit applied_enable;
  bit frame_started;

  longint irq_possible [4];
  longint irq_certain [4];
  longint irq_last_event [4];
  int irq_quiet;

  function automatic void registers_reset();
    reg_ctrl = 32'h0;
    reg_width = 32'd120;
    reg_height = 32'd1080;
    reg_irq_enable = 32'h0;
  endfunction

  function automatic void send_config();
    sent_ctrl = reg_ctrl;
    sent_width = reg_width;
    sent_height = reg_height;
    sent_cycle = cycle;
    config_write_cycle = cycle;
    if (!frame_started)
      applied_enable = sent_ctrl[0];
  endfunction

  // an event sets its bit some time after the bench sees it, so the bit may be
  // set from the event on and must be set EVENT_DELAY cycles later
  function automatic void irq_event(int bit_index);
    irq_last_event[bit_index] = cycle;
    if (irq_possible[bit_index] < 0)
      irq_possible[bit_index] = cycle;
    if (irq_certain[bit_index] < 0)
      irq_certain[bit_index] = cycle + EVENT_DELAY;
  endfunction

  function automatic void irq_maybe(int bit_index);
    irq_last_event[bit_index] = cycle;
    if (irq_possible[bit_index] < 0)
      irq_possible[bit_index] = cycle;
  endfunction

  function automatic void irq_clear(int bit_index);
    if (irq_last_event[bit_index] >= 0 && irq_last_event[bit_index] + EVENT_DELAY > cycle)
      irq_possible[bit_index] = cycle;
    else
      irq_possible[bit_index] = -1;
    irq_certain[bit_index] = -1;
  endfunction

  function automatic bit irq_may_be_set(int bit_index);
    return irq_possible[bit_index] >= 0 && cycle >= irq_possible[bit_index];
  endfunction

  function automatic bit irq_must_be_set(int bit_index);
    return irq_certain[bit_index] >= 0 && cycle >= irq_certain[bit_index];
  endfunction

  function automatic void register_write(logic [11:0] address, logic [2:0] size, logic [31:0] data);
    if (size != 3'd2)
      return;
    case ({address[11:2], 2'b00})
      REG_CTRL: begin
        reg_ctrl = data & 32'hF1;
        send_config();
      end
      REG_WIDTH: begin
        if (data >= 1 && data <= 120)
          reg_width = data;
        send_config();
      end
      REG_HEIGHT: begin
        if (data >= 16 && data <= 2047)
          reg_height = data;
        send_config();
      end
      REG_IRQ_ENABLE: begin
        reg_irq_enable = data & 32'hF;
        irq_quiet = 0;
      end
      REG_IRQ_STATUS: begin
        for (int b = 0; b < 4; b++)
          if (data[b])
            irq_clear(b);
        irq_quiet = 0;
      end
      default: ;
    endcase
  endfunction

  // status snapshot model

  ptm_history frame_count_history;
  ptm_history frame_open_history;
  ptm_history complete_history;
  ptm_history enabled_history;
  ptm_history rows_history [OCTAVES];
  ptm_history grant_low_history [PORTS];
  ptm_history grant_high_history [PORTS];
  longint core_up_cycle;
  longint hreset_cycle;
  longint counter_read [2][PORTS];
  longint counter_read_cycle [2][PORTS];

  function automatic void status_init();
    frame_count_history = new(0);
    frame_open_history = new(0);
    complete_history = new(0);
    enabled_history = new(0);
    for (int o = 0; o < OCTAVES; o++)
      rows_history[o] = new(0);
    for (int p = 0; p < PORTS; p++) begin
      grant_low_history[p] = new(0);
      grant_high_history[p] = new(0);
      counter_read_cycle[0][p] = -1;
      counter_read_cycle[1][p] = -1;
    end
    core_up_cycle = -1;
    hreset_cycle = 0;
  endfunction

  // a flag is left open (2) while a taken tuser beat may still wait for its frame
  // start, and FRAME_COMPLETE also while a frame start with ENABLE clear has left no
  // frame open
  function automatic void status_update();
    ptm_frame frame;
    bit waiting;
    frame = current_frame();
    waiting = frame != null && !frame_begun(frame.index);
    frame_count_history.set(cycle, frames_done % 65536);
    frame_open_history.set(cycle, waiting ? 2 : frame_open);
    if (frame != null)
      complete_history.set(cycle, waiting ? 2 : frame.complete());
    else
      complete_history.set(cycle, frame_started ? 2 : 0);
    enabled_history.set(cycle, waiting ? 2 : applied_enable);
    for (int o = 0; o < OCTAVES; o++)
      if (frame == null)
        rows_history[o].set(cycle, frame_started ? 4095 : 0);
      else
        rows_history[o].set(cycle, frame.complete() || waiting ? 4095 : frame.rows_done(o));
    for (int p = 0; p < PORTS; p++) begin
      grant_low_history[p].set(cycle, bank_rows[p]);
      grant_high_history[p].set(cycle, good_rows[p] + 8 * outstanding[p].size());
    end
  endfunction

  // the register side shows reset values, or a snapshot from before a core reset,
  // until the first snapshot after either reset has arrived
  function automatic bit status_settled();
    return rst_n && core_up_cycle >= 0 && cycle - core_up_cycle > EVENT_DELAY
        && cycle - hreset_cycle > EVENT_DELAY;
  endfunction

  function automatic void check_counter_read(int kind, int p, logic [31:0] value, string name);
    if (counter_read_cycle[kind][p] > core_up_cycle && counter_read_cycle[kind][p] > hreset_cycle
        && longint'(value) < counter_read[kind][p])
      fail($sformatf("%s read %0d after %0d", name, value, counter_read[kind][p]));
    counter_read[kind][p] = value;
    counter_read_cycle[kind][p] = cycle;
    if (longint'(value) > cycle - core_up_cycle)
      fail($sformatf("%s read %0d, more than the %0d cycles since the core reset", name, value, cycle - core_up_cycle));
  endfunction

  function automatic void check_status_read(logic [31:0] value);
    longint since;
    since = cycle - EVENT_DELAY;
    if (!value[0])
      fail($sformatf("STATUS read 0x%02x: CONFIG_VALID clear while the core holds a configuration", value));
    if (!frame_open_history.held(since, value[1]) && !frame_open_history.held(since, 2))
      fail($sformatf("STATUS read 0x%02x: FRAME_OPEN %0d, the bench saw %0d", value, value[1], frame_open));
    if (!complete_history.held(since, value[2]) && !complete_history.held(since, 2))
      fail($sformatf("STATUS read 0x%02x: FRAME_COMPLETE %0d does not match the current frame", value, value[2]));
    if (!enabled_history.held(since, value[3]) && !enabled_history.held(since, 2))
      fail($sformatf("STATUS read 0x%02x: ENABLED %0d, the applied CTRL.ENABLE is %0d", value, value[3], applied_enable));
    if (value[4] && cycle - config_write_cycle > CONFIG_SETTLE)
      fail($sformatf("STATUS read 0x%02x: CONFIG_BUSY set %0d cycles after the last configuration write",
                     value, cycle - config_write_cycle));
  endfunction

  // From STATUS_DROP clk edges into a core reset the status registers read zero, and after
  // the release CONFIG_VALID stays clear until the core has taken its configuration, which
  // the bench sees as the first ready to rise.
  function automatic void check_reset_status(logic [11:0] word, logic [31:0] value);
    string name;
    if (!status_dropped)
      return;
    if (word == REG_STATUS) begin
      if (!rst_n && value[3:0] != 0)
        fail($sformatf("STATUS read 0x%02x %0d cycles into a core reset, expected 0 in bits 3 to 0",
                       value, core_reset_edges));
      if (rst_n && value[0])
        fail($sformatf("STATUS read 0x%02x, CONFIG_VALID set %0d cycles after the core reset's release and before any ready rose",
                       value, cycle - core_up_cycle));
      return;
    end
    if (rst_n || value == 0)
      return;
    if (word == REG_FRAME_COUNT)
      name = "FRAME_COUNT";
    else if (word >= REG_ROWS && word < REG_ROWS + 12'd16)
      name = $sformatf("ROWS_O%0d", (word - REG_ROWS) / 4);
    else if (word >= REG_GRANT && word < REG_GRANT + 12'd16)
      name = $sformatf("GRANT_%0d", (word - REG_GRANT) / 4);
    else if (word >= REG_STALL && word < REG_STALL + 12'd16)
      name = $sformatf("STALL_%0d", (word - REG_STALL) / 4);
    else
      return;
    fail($sformatf("%s read %0d %0d cycles into a core reset, expected 0", name, value, core_reset_edges));
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] value);
    logic [11:0] word;
    bit settled;
    word = {address[11:2], 2'b00};
    settled = status_settled();
    check_reset_status(word, value);
    case (word)
      REG_CTRL:
        if (value != reg_ctrl)
          fail($sformatf("CTRL read 0x%08x, expected 0x%08x", value, reg_ctrl));
      REG_WIDTH:
        if (value != reg_width)
          fail($sformatf("WIDTH read 0x%08x, expected 0x%08x", value, reg_width));
      REG_HEIGHT:
        if (value != reg_height)
          fail($sformatf("HEIGHT read 0x%08x, expected 0x%08x", value, reg_height));
      REG_IRQ_ENABLE:
        if (value != reg_irq_enable)
          fail($sformatf("IRQ_ENABLE read 0x%08x, expected 0x%08x", value, reg_irq_enable));
      REG_IRQ_STATUS: begin
        if (value[31:4] != 0)
          fail($sformatf("IRQ_STATUS read 0x%08x with reserved bits set", value));
        if (irq != ((value & reg_irq_enable) != 0)) begin
          irq_pending = 1;
          irq_pending_status = value;
        end
        for (int b = 0; b < 4; b++) begin
          if (value[b] && !irq_may_be_set(b))
            fail($sformatf("IRQ_STATUS bit %0d set without its event (read 0x%08x)", b, value));
          if (!value[b] && irq_must_be_set(b))
            fail($sformatf("IRQ_STATUS bit %0d clear %0d cycles after its event (read 0x%08x)",
                           b, cycle - irq_last_event[b], value));
        end
      end
      REG_STATUS: begin
        if (value[31:5] != 0)
          fail($sformatf("STATUS read 0x%08x with reserved bits set", value));
        if (settled)
          check_status_read(value);
      end
      REG_FRAME_COUNT: begin
        if (value[31:16] != 0)
          fail($sformatf("FRAME_COUNT read 0x%08x with reserved bits set", value));
        if (settled && (value < frame_count_history.low(cycle - EVENT_DELAY)
                        || value > frame_count_history.high(cycle - EVENT_DELAY)))
          fail($sformatf("FRAME_COUNT read %0d, the bench counted %0d frames", value, frames_done));
      end
      REG_ROWS, REG_ROWS + 12'd4, REG_ROWS + 12'd8, REG_ROWS + 12'd12: begin
        int o;
        o = (word - REG_ROWS) / 4;
        if (value[31:12] != 0)
          fail($sformatf("ROWS_O%0d read 0x%08x with reserved bits set", o, value));
        if (settled && value > rows_history[o].high(cycle - EVENT_DELAY))
          fail($sformatf("ROWS_O%0d read %0d, more rows than the input has sent", o, value));
      end
      REG_GRANT, REG_GRANT + 12'd4, REG_GRANT + 12'd8, REG_GRANT + 12'd12:
        if (settled) begin
          int p;
          p = (word - REG_GRANT) / 4;
          check_counter_read(0, p, value, $sformatf("GRANT_%0d", p));
          if (value < grant_low_history[p].low(cycle - SNAPSHOT_AGE))
            fail($sformatf("GRANT_%0d read %0d, fewer than the %0d rows taken from the port", p, value,
                           grant_low_history[p].low(cycle - SNAPSHOT_AGE)));
          if (value > grant_high_history[p].high(cycle - EVENT_DELAY))
            fail($sformatf("GRANT_%0d read %0d, more than the rows of every request taken", p, value));
        end
      REG_STALL, REG_STALL + 12'd4, REG_STALL + 12'd8, REG_STALL + 12'd12:
        if (settled) begin
          int p;
          p = (word - REG_STALL) / 4;
          check_counter_read(1, p, value, $sformatf("STALL_%0d", p));
        end
      default:
        if (value != 0)
          fail($sformatf("unmapped address 0x%03x read 0x%08x", address, value));
    endcase
  endfunction

  // AHB monitor

  bit ahb_judge;
  int ahb_reset_run;
  bit data_phase;
  logic [11:0] data_address;
  bit data_write;
  logic [2:0] data_size;
  logic [31:0] ahb_rdata;
  logic [31:0] ahb_read_log [$];
  int irq_high_edges;

  // irq is a register of IRQ_STATUS and IRQ_ENABLE, so it shows what a read of them
  // returns in the read's data phase or at the edge after
  bit irq_pending;
  logic [31:0] irq_pending_status;

  always @(posedge hclk) begin
    bit in_reset;
    in_reset = !hresetn;
    if (in_reset)
      hreset_cycle = cycle;

    if (irq_pending && !in_reset && irq != ((irq_pending_status & reg_irq_enable) != 0))
      fail($sformatf("irq %0d with IRQ_STATUS read 0x%0x and IRQ_ENABLE 0x%0x", irq, irq_pending_status, reg_irq_enable));
    irq_pending = 0;

    if (ahb_judge) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout low");
      if (hresp !== 1'b0)
        fail("hresp is not OKAY");
      if (in_reset && ahb_reset_run >= 1 && hrdata != 0)
        fail($sformatf("hrdata 0x%08x during register reset", hrdata));
      if (irq)
        irq_high_edges++;
      if (irq_quiet >= 3 && core_judge) begin
        bit may;
        bit must;
        may = 0;
        must = 0;
        for (int b = 0; b < 4; b++)
          if (reg_irq_enable[b]) begin
            may |= irq_may_be_set(b);
            must |= irq_must_be_set(b);
          end
        if (irq && !may)
          fail($sformatf("irq high with IRQ_ENABLE 0x%0x and no enabled event", reg_irq_enable));
        if (!irq && must)
          fail($sformatf("irq low with IRQ_ENABLE 0x%0x and an enabled event long since set", reg_irq_enable));
      end
    end

    if (data_phase) begin
      data_phase = 0;
      if (!in_reset) begin
        if (data_write)
          register_write(data_address, data_size, hwdata);
        else begin
          ahb_rdata = hrdata;
          ahb_read_log.push_back(hrdata);
          check_read(data_address, hrdata);
        end
      end
    end

    if (!in_reset && hsel && hready && htrans[1]) begin
      data_phase = 1;
      data_address = haddr;
      data_write = hwrite;
      data_size = hsize;
    end

    if (in_reset) begin
      if (ahb_reset_run == 0)
        for (int b = 0; b < 4; b++)
          irq_clear(b);
      registers_reset();
      ahb_reset_run++;
      ahb_judge = 1;
      irq_quiet = 0;
    end else begin
      ahb_reset_run = 0;
      irq_quiet++;
    end
  end

  // AHB driver

  bit ahb_busy;

  function automatic void ahb_idle();
    hsel = rng.chance(50);
    htrans = 2'b00;
    haddr = 12'(rng.next());
    hwrite = rng.chance(50);
    hsize = 3'(rng.next());
  endfunction

  task automatic ahb_acquire();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] rdata);
    ahb_acquire();
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    ahb_idle();
    hwdata = write ? data : rng.next();
    @(negedge hclk);
    rdata = ahb_rdata;
    ahb_busy = 0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, address, data, 3'd2, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(0, address, 0, 3'd2, data);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%03x read 0x%08x, expected 0x%08x under mask 0x%08x", address, value, expected, mask));
  endtask

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    bit select;
    bit ready;
  } ahb_op_t;

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] address, logic [31:0] data);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.size = 3'd2;
    op.trans = 2'b10;
    op.select = 1;
    op.ready = 1;
    return op;
  endfunction

  // back-to-back transfers, the data phase of one under the address phase of the next
  task automatic ahb_sequence(input ahb_op_t ops [$]);
    ahb_acquire();
    for (int i = 0; i <= ops.size(); i++) begin
      @(negedge hclk);
      if (i > 0)
        hwdata = ops[i-1].write ? ops[i-1].data : rng.next();
      hready = 1;
      if (i < ops.size()) begin
        hsel = ops[i].select;
        haddr = ops[i].address;
        htrans = ops[i].trans;
        hwrite = ops[i].write;
        hsize = ops[i].size;
        hready = ops[i].ready;
      end else
        ahb_idle();
    end
    @(negedge hclk);
    ahb_busy = 0;
  endtask

  // stream model: what the block stores from the beats it takes

  ptm_frame frames [$];
  bit frame_open;
  int frame_current;
  int frame_floor;
  int frame_certain;
  int frames_done;
  longint beats_taken;

  function automatic bit start_frame();
    ptm_frame frame;
    if (cycle - sent_cycle < CONFIG_SETTLE)
      fail("bench: a configuration was written too close to a frame start");
    frame_started = 1;
    applied_enable = sent_ctrl[0];
    if (!sent_ctrl[0]) begin
      frame_open = 0;
      return 0;
    end
    frame = new(frames.size(), int'(sent_width), int'(sent_height), sent_ctrl[7:4]);
    frame.start_cycle = cycle;
    frames.push_back(frame);
    if (!frame_open)
      frame_certain = frame.index;
    frame_open = 1;
    frame_current = frame.index;
    return 1;
  endfunction

  function automatic void stream_beat(logic [63:0] data, logic user, logic last);
    ptm_frame frame;
    if (!frame_open) begin
      if (!user)
        return;
      if (!start_frame())
        return;
      frame = frames[frame_current];
    end else begin
      frame = frames[frame_current];
      if (user && frame.line_start()) begin
        if (!frame.complete())
          irq_event(IRQ_FRAMING);
        if (!start_frame())
          return;
        frame = frames[frame_current];
      end else if (frame.complete()) begin
        irq_event(IRQ_OVERFLOW);
        return;
      end else if (user)
        irq_event(IRQ_FRAMING);
    end
    if (last != frame.line_end())
      irq_event(IRQ_FRAMING);
    frame.store(data);
    if (frame.beats >= 4 && frame_certain < frame.index)
      frame_certain = frame.index;
    if (frame.complete()) begin
      frames_done++;
      irq_event(IRQ_FRAME_DONE);
    end
  endfunction

  function automatic ptm_frame current_frame();
    if (!frame_open || frame_current < 0)
      return null;
    return frames[frame_current];
  endfunction

  // stream driver

  typedef struct packed {
    logic [63:0] data;
    logic user;
    logic last;
  } beat_t;

  beat_t stream_queue [$];
  int stream_gap;
  int stream_gap_max;
  int gap_left;
  int stream_period;
  int stream_tick;
  int stream_made;
  bit stream_hold;
  bit stream_flush;
  bit stream_fired;
  bit count_throttle;
  longint throttle_cycles;
  longint longest_throttle;
  longint throttle_run;

  // with stream_period set, the source makes one beat available every stream_period cycles
  // and offers the available beats back to back, so it catches up after a throttle
  function automatic void drive_stream();
    if (stream_fired) begin
      void'(stream_queue.pop_front());
      s_axis_tvalid = 0;
      gap_left = stream_gap_max > stream_gap ? rng.range(stream_gap, stream_gap_max) : stream_gap;
      if (stream_period > 0) begin
        gap_left = 0;
        stream_made--;
      end
      stream_fired = 0;
    end
    if (stream_flush) begin
      stream_queue.delete();
      s_axis_tvalid = 0;
      stream_made = 0;
      stream_flush = 0;
    end
    if (stream_period > 0) begin
      stream_tick++;
      if (stream_tick >= stream_period) begin
        stream_tick = 0;
        if (stream_made < stream_queue.size())
          stream_made++;
      end
    end
    if (!s_axis_tvalid) begin
      if (gap_left > 0)
        gap_left--;
      else if (!stream_hold && stream_queue.size() > 0 && (stream_period == 0 || stream_made > 0)) begin
        s_axis_tdata = stream_queue[0].data;
        s_axis_tuser = stream_queue[0].user;
        s_axis_tlast = stream_queue[0].last;
        s_axis_tvalid = 1;
      end
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = rng.word();
      s_axis_tuser = rng.chance(50);
      s_axis_tlast = rng.chance(50);
    end
  endfunction

  function automatic void push_beat(logic [63:0] data, logic user, logic last);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    stream_queue.push_back(beat);
  endfunction

  function automatic void push_lines(int words, int lines, bit first);
    for (int y = 0; y < lines; y++)
      for (int j = 0; j < words; j++)
        push_beat(rng.word(), first && y == 0 && j == 0, j == words - 1);
  endfunction

  // read ports

  typedef enum int {PORT_IDLE, PORT_QUEUE, PORT_SWEEP, PORT_FOLLOW, PORT_PHASE} port_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_NEVER, READY_ONCE} ready_mode_t;

  port_mode_t port_mode [PORTS];
  ready_mode_t ready_mode [PORTS];
  ptm_request port_queue [PORTS][$];
  ptm_request offered [PORTS];
  ptm_request outstanding [PORTS][$];
  bit [3:0] request_fired;
  bit [3:0] port_flush;
  int port_floor [PORTS];
  int follow_octave [PORTS];
  int follow_lag [PORTS];
  int follow_idle [PORTS];
  int stall_left [PORTS];
  int sweep_index [PORTS];
  int rows_seen;

  // test grant_sweep: the cycle in which the block counted each row of octave 0 as written, -1
  // before that, set by the wrapper of tests/grant_sweep_tb.sv; each port's tile row and the
  // cycle of port 0's first request
  longint line_written_cycle [4096];
  int phase_stagger;
  int phase_row [PORTS];
  longint phase_from;

  longint rows_taken [PORTS];
  longint busy_cycles [PORTS];
  longint good_rows [PORTS];
  longint bank_rows [PORTS];
  longint error_rows [PORTS];
  longint windows_done [PORTS];
  longint requests_taken [PORTS];

  bit rsp_waiting [PORTS];
  logic [127:0] rsp_held_data [PORTS];
  logic rsp_held_last [PORTS];
  logic rsp_held_error [PORTS];

  function automatic ptm_request follow_next(int p);
    ptm_frame frame;
    ptm_request request;
    int octave;
    int tile;
    int cols;
    frame = current_frame();
    if (frame == null)
      return null;
    if (rng.chance(follow_idle[p]))
      return null;
    octave = follow_octave[p] >= 0 ? follow_octave[p] : rng.below(OCTAVES);
    tile = frame.newest_tile(octave);
    if (tile < 0)
      return null;
    if (tile > 0 && rng.chance(follow_lag[p]))
      tile--;
    cols = frame.octave_width(octave) / 4;
    request = new(octave, rng.range(-2, cols + 1), tile);
    request.last = !frame.port_hold[p] && !reg_ctrl[4 + p] && rng.chance(10);
    return request;
  endfunction

  function automatic ptm_request sweep_next(int p);
    ptm_request request;
    ptm_frame frame;
    int rows;
    frame = current_frame();
    rows = rows_seen;
    if (frame == null || rows < 8)
      return null;
    if (rows > frame.height)
      rows = frame.height;
    request = new(0, 60 * p + 2 * sweep_index[p], rows / 8 - 1);
    request.sweep = 1;
    sweep_index[p] = (sweep_index[p] + 1) % 30;
    return request;
  endfunction

  // the newest tile row of octave 0 whose last row was written at least ROW_AGE cycles ago; a
  // port starts its pass again from column 60p when that tile row changes and after column 60p+58
  function automatic ptm_request phase_next(int p);
    ptm_request request;
    int tile;
    tile = -1;
    for (int t = 0; 8 * t + 7 < 4096; t++) begin
      if (line_written_cycle[8 * t + 7] < 0 || line_written_cycle[8 * t + 7] > cycle - ROW_AGE)
        break;
      tile = t;
    end
    if (tile < 0)
      return null;
    if (phase_from < 0)
      phase_from = cycle;
    if (cycle < phase_from + p * phase_stagger)
      return null;
    if (tile != phase_row[p]) begin
      phase_row[p] = tile;
      sweep_index[p] = 0;
    end
    request = new(0, 60 * p + 2 * sweep_index[p], tile);
    request.sweep = 1;
    sweep_index[p] = (sweep_index[p] + 1) % 30;
    return request;
  endfunction

  function automatic void drive_request(int p);
    ptm_request request;
    if (request_fired[p]) begin
      offered[p] = null;
      req_valid[p] = 0;
      request_fired[p] = 0;
    end
    if (port_flush[p]) begin
      port_queue[p].delete();
      offered[p] = null;
      req_valid[p] = 0;
      port_flush[p] = 0;
    end
    if (offered[p] == null) begin
      request = null;
      case (port_mode[p])
        PORT_QUEUE:
          if (port_queue[p].size() > 0)
            request = port_queue[p].pop_front();
        PORT_SWEEP:
          request = sweep_next(p);
        PORT_FOLLOW:
          request = follow_next(p);
        PORT_PHASE:
          request = phase_next(p);
        default: ;
      endcase
      if (request != null) begin
        offered[p] = request;
        req_valid[p] = 1;
        req_octave[p] = 2'(request.octave);
        req_col[p] = 9'(request.col);
        req_row[p] = 8'(request.row);
        req_last[p] = request.last;
      end else begin
        req_valid[p] = 0;
        req_octave[p] = 2'(rng.next());
        req_col[p] = 9'(rng.next());
        req_row[p] = 8'(rng.next());
        req_last[p] = rng.chance(50);
      end
    end
  endfunction

  function automatic void drive_ready(int p);
    case (ready_mode[p])
      READY_ALWAYS:
        rsp_ready[p] = 1;
      READY_NEVER:
        rsp_ready[p] = 0;
      READY_ONCE: begin
        rsp_ready[p] = 1;
        ready_mode[p] = READY_NEVER;
      end
      READY_RANDOM:
        if (stall_left[p] > 0) begin
          stall_left[p]--;
          rsp_ready[p] = 0;
        end else if (rng.chance(2)) begin
          stall_left[p] = rng.range(20, 300);
          rsp_ready[p] = 0;
        end else
          rsp_ready[p] = !rng.chance(35);
      default: ;
    endcase
  endfunction

  // core reset control

  bit release_pending;
  bit [3:0] release_ports;

  always @(negedge clk) begin
    if (release_pending) begin
      rst_n = 1;
      release_pending = 0;
      stream_hold = 0;
      for (int p = 0; p < PORTS; p++)
        if (release_ports[p])
          port_mode[p] = PORT_QUEUE;
    end
    drive_stream();
    for (int p = 0; p < PORTS; p++) begin
      drive_request(p);
      drive_ready(p);
    end
  end

  // request admission frame bounds

  function automatic void take_request(int p);
    ptm_request request;
    int low;
    request = offered[p];
    request.port = p;
    request.handshake = cycle;
    low = frame_floor;
    if (frame_certain > low)
      low = frame_certain;
    request.error_low = low;
    if (port_floor[p] > request.error_low)
      request.error_low = port_floor[p];
    if (request.error_frame_low >= 0)
      request.error_low = request.error_frame_low;
    if (frame_open && frame_current > low)
      if (cycle >= frames[frame_current].start_cycle + 4 && !frames[frame_current - 1].port_hold[p])
        low = frame_current;
    if (port_floor[p] > low)
      low = port_floor[p];
    if (request.frame_low >= 0)
      low = request.frame_low;
    request.low = low;
    if (request.last && low < frames.size())
      if (frames[low].port_hold[p] && port_floor[p] < low + 1)
        port_floor[p] = low + 1;
    outstanding[p].push_back(request);
    requests_taken[p]++;
  endfunction

  function automatic int request_high(ptm_request request);
    if (request.frame_high >= 0 && request.frame_high < frames.size())
      return request.frame_high;
    return frames.size() - 1;
  endfunction

  function automatic int request_low(ptm_request request);
    if (request.low < frame_floor)
      return frame_floor;
    return request.low;
  endfunction

  // a request held back at a frame start may still get the error response of the old frame
  function automatic int request_error_low(ptm_request request);
    if (request.error_low < frame_floor)
      return frame_floor;
    return request.error_low;
  endfunction

  function automatic void update_may_error();
    for (int p = 0; p < PORTS; p++)
      foreach (outstanding[p][n]) begin
        ptm_request request;
        request = outstanding[p][n];
        if (request.rows == 0 && !request.may_error)
          for (int f = request_error_low(request); f <= request_high(request); f++)
            if (frames[f].window_retired(request.octave, request.col, request.row)) begin
              request.may_error = 1;
              irq_maybe(IRQ_READ_ERROR);
              break;
            end
      end
  endfunction

  // figures

  bit measure_latency;
  int isolated_missed;
  int first_data_worst;
  int window_worst;
  bit window_stalled [PORTS];

  bit measuring;
  longint measure_start [PORTS];
  longint measured_cycles [PORTS];
  longint measured_rows [PORTS];
  logic [7:0] grant_history [PORTS];
  int history_fill [PORTS];
  int grant_min_of_8;
  longint input_first;
  longint input_last;
  longint input_beats;
  longint input_held;

  function automatic string row_text(logic [127:0] value);
    return $sformatf("%016x_%016x", value[127:64], value[63:0]);
  endfunction

  // a row whose window or parent lies wholly inside the stripe is sure to be read
  // from the banks, even when the halo holds part of it
  function automatic bit row_needs_bank(ptm_frame frame, ptm_request request, int i);
    int x;
    int y;
    x = 4 * request.col;
    y = 8 * request.row + i;
    if (x >= 0 && x + 7 < frame.octave_width(request.octave) && y < frame.octave_height(request.octave))
      return 1;
    if (request.octave == OCTAVES - 1)
      return 0;
    x = 2 * request.col - 4;
    y = 4 * request.row - 4 + i;
    return x >= 0 && x + 7 < frame.octave_width(request.octave + 1) && y >= 0
        && y < frame.octave_height(request.octave + 1);
  endfunction

  function automatic void take_row(int p);
    ptm_request request;
    int i;
    logic [127:0] data;
    longint unsigned kept;
    request = outstanding[p][0];
    i = request.rows;
    data = rsp_data[p];

    if (rsp_last[p] != (i == 7))
      fail($sformatf("port %0d %s row %0d: rsp_last %0d", p, request.name(), i, rsp_last[p]));

    if (i == 0) begin
      request.first_cycle = cycle;
      request.error = rsp_error[p];
      window_stalled[p] = 0;
      if (request.error) begin
        irq_event(IRQ_READ_ERROR);
        if (request.no_error)
          fail($sformatf("port %0d %s taken at cycle %0d: error response, expected rows of frame %0d",
                         p, request.name(), request.handshake, request.low));
        else if (!request.may_error && !request.must_error)
          fail($sformatf("port %0d %s taken at cycle %0d: error response, but no tile row it reads can have retired (frames %0d to %0d, %0d lines into frame %0d)",
                         p, request.name(), request.handshake, request_error_low(request), request_high(request),
                         frames[frames.size() - 1].lines, frames.size() - 1));
      end else begin
        if (request.must_error)
          fail($sformatf("port %0d %s: data response for a retired tile row, expected the error response", p, request.name()));
        request.candidates = 0;
        for (int f = request_low(request); f <= request_high(request); f++)
          if (frames[f].window_written(request.octave, request.col, request.row))
            request.candidates |= 64'd1 << f;
        if (request.candidates == 0)
          fail($sformatf("port %0d %s: response before the window's rows were written (frames %0d to %0d)",
                         p, request.name(), request.low, request_high(request)));
      end
    end else if (rsp_error[p] != request.error)
      fail($sformatf("port %0d %s row %0d: rsp_error changed within the window", p, request.name(), i));

    if (request.error) begin
      if (data != 0)
        fail($sformatf("port %0d %s row %0d: error row with data %s", p, request.name(), i, row_text(data)));
    end else if (request.candidates != 0) begin
      kept = 0;
      for (int f = 0; f < 64; f++)
        if (request.candidates[f])
          if (frames[f].response_row(request.octave, request.col, request.row, i) == data)
            kept[f] = 1;
      if (kept == 0) begin
        int f;
        string found;
        for (f = 63; f > 0 && !request.candidates[f]; f--) ;
        found = "no stored frame";
        for (int g = frame_floor; g < frames.size(); g++)
          if (frames[g].response_row(request.octave, request.col, request.row, i) == data)
            found = $sformatf("frame %0d", g);
        fail($sformatf("port %0d %s row %0d: data %s, expected %s (frame %0d, %0dx%0d); the data matches %s",
                       p, request.name(), i, row_text(data),
                       row_text(frames[f].response_row(request.octave, request.col, request.row, i)),
                       f, frames[f].width, frames[f].height, found));
      end
      request.candidates = kept;
    end

    request.rows++;
    rows_taken[p]++;
    if (request.error)
      error_rows[p]++;
    else begin
      good_rows[p]++;
      for (int f = 0; f < 64; f++)
        if (request.candidates[f]) begin
          if (row_needs_bank(frames[f], request, i))
            bank_rows[p]++;
          break;
        end
    end

    if (request.rows == 8) begin
      request.last_cycle = cycle;
      request.done = 1;
      void'(outstanding[p].pop_front());
      windows_done[p]++;
      if (measure_latency && !request.error) begin
        if (request.isolated && request.first_cycle - request.handshake > first_data_worst)
          first_data_worst = int'(request.first_cycle - request.handshake);
        if (!window_stalled[p] && request.last_cycle - request.first_cycle + 1 > window_worst)
          window_worst = int'(request.last_cycle - request.first_cycle + 1);
      end
      if (request.sweep && windows_done[p] == 30 && measure_start[p] < 0)
        measure_start[p] = cycle + 1;
    end
  endfunction

  function automatic void check_response(int p);
    if (rsp_waiting[p] && rst_n) begin
      if (!rsp_valid[p])
        fail($sformatf("port %0d: rsp_valid fell before the row was taken", p));
      else if (rsp_data[p] != rsp_held_data[p] || rsp_last[p] != rsp_held_last[p] || rsp_error[p] != rsp_held_error[p])
        fail($sformatf("port %0d: response changed while waiting for rsp_ready", p));
    end
    rsp_waiting[p] = rsp_valid[p] && !rsp_ready[p];
    rsp_held_data[p] = rsp_data[p];
    rsp_held_last[p] = rsp_last[p];
    rsp_held_error[p] = rsp_error[p];
    if (rsp_valid[p] && !rsp_ready[p] && outstanding[p].size() > 0)
      if (outstanding[p][0].rows > 0)
        window_stalled[p] = 1;
    if (!rsp_valid[p])
      return;
    if (outstanding[p].size() == 0) begin
      fail($sformatf("port %0d: response row without a request", p));
      return;
    end
    outstanding[p][0].presented = 1;
    if (rsp_ready[p])
      take_row(p);
  endfunction

  // beats taken from the cycle in which every port has finished its first pass
  function automatic void measure_input();
    if (!measuring)
      return;
    for (int p = 0; p < PORTS; p++)
      if (measure_start[p] < 0 || cycle < measure_start[p])
        return;
    if (input_first < 0)
      input_first = cycle;
    input_last = cycle;
    input_beats++;
  endfunction

  function automatic void measure();
    if (!measuring)
      return;
    for (int p = 0; p < PORTS; p++)
      if (measure_start[p] >= 0 && cycle >= measure_start[p]) begin
        bit granted;
        granted = rsp_valid[p] && rsp_ready[p];
        measured_cycles[p]++;
        if (granted)
          measured_rows[p]++;
        grant_history[p] = {grant_history[p][6:0], granted};
        if (history_fill[p] < 8)
          history_fill[p]++;
        if (history_fill[p] == 8 && $countones(grant_history[p]) < grant_min_of_8)
          grant_min_of_8 = $countones(grant_history[p]);
      end
  endfunction

  // core reset monitor

  bit core_judge;
  bit status_dropped;
  int core_reset_edges;
  int core_release_edges;
  bit tready_back;
  bit [3:0] req_ready_back;
  bit [3:0] ready_seen;

  // the request register is known to be empty once the newest request taken has
  // shown a response row, so rdN_req_ready must then be high
  function automatic void check_request_ready();
    if (!rst_n || core_reset_edges != 0)
      return;
    for (int p = 0; p < PORTS; p++) begin
      ptm_request newest;
      if (req_ready[p])
        ready_seen[p] = 1;
      if (!ready_seen[p])
        continue;
      if (outstanding[p].size() > 0) begin
        newest = outstanding[p][outstanding[p].size() - 1];
        if (newest.rows == 0 && !newest.presented)
          continue;
      end
      if (!req_ready[p])
        fail($sformatf("rd%0d_req_ready low with the request register empty", p));
    end
  endfunction

  function automatic void core_reset_state();
    frame_open = 0;
    frame_started = 0;
    applied_enable = 0;
    frame_current = -1;
    frame_certain = -1;
    frame_floor = frames.size();
    frames_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      foreach (outstanding[p][n])
        outstanding[p][n].done = 1;
      outstanding[p].delete();
      port_floor[p] = frame_floor;
      rsp_waiting[p] = 0;
      rows_taken[p] = 0;
      busy_cycles[p] = 0;
      good_rows[p] = 0;
      bank_rows[p] = 0;
      error_rows[p] = 0;
    end
    for (int b = 0; b < 4; b++)
      if (irq_certain[b] > cycle)
        irq_certain[b] = -1;
  endfunction

  function automatic void core_reset_monitor();
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = -1;
      core_up_cycle = -1;
      ready_seen = 0;
      if (core_reset_edges == STATUS_DROP)
        status_dropped = 1;
      if (core_reset_edges >= 3) begin
        if (core_judge) begin
          if (s_axis_tready)
            fail($sformatf("s_axis_tready high at rising edge %0d after rst_n fell", core_reset_edges));
          for (int p = 0; p < PORTS; p++) begin
            if (req_ready[p])
              fail($sformatf("rd%0d_req_ready high at rising edge %0d after rst_n fell", p, core_reset_edges));
            if (rsp_valid[p])
              fail($sformatf("rd%0d_rsp_valid high at rising edge %0d after rst_n fell", p, core_reset_edges));
          end
        end
        if (core_reset_edges == 3)
          core_reset_state();
        core_judge = 1;
      end
    end else begin
      if (core_reset_edges > 0) begin
        core_release_edges = 0;
        core_up_cycle = cycle;
        tready_back = 0;
        req_ready_back = 0;
        reg_to_core();
      end
      core_reset_edges = 0;
      if (core_release_edges >= 0) begin
        core_release_edges++;
        if (s_axis_tready || req_ready != 0)
          status_dropped = 0;
        if (s_axis_tready && !tready_back) begin
          tready_back = 1;
          if (core_release_edges > 25)
            fail($sformatf("s_axis_tready high %0d cycles after the core reset's release, limit 24", core_release_edges - 1));
        end
        for (int p = 0; p < PORTS; p++)
          if (req_ready[p] && !req_ready_back[p]) begin
            req_ready_back[p] = 1;
            if (core_release_edges > 25)
              fail($sformatf("rd%0d_req_ready high %0d cycles after the core reset's release, limit 24", p, core_release_edges - 1));
          end
        if (core_release_edges == 25 && (!tready_back || req_ready_back != 4'hF))
          fail($sformatf("s_axis_tready %0d and rdN_req_ready 0x%0x not high within 24 cycles of the core reset's release",
                         tready_back, req_ready_back));
        if (core_release_edges >= 2000 || (tready_back && req_ready_back == 4'hF))
          core_release_edges = -1;
      end
    end
  endfunction

  // the core loads the registers afresh once released
  function automatic void reg_to_core();
    send_config();
    sent_cycle = cycle - 2 * CONFIG_SETTLE;
  endfunction

  // core monitor

  event tick;

  always @(posedge clk) begin
    cycle++;
    core_reset_monitor();

    if (core_judge) begin
      check_request_ready();
      if (s_axis_tvalid && s_axis_tready) begin
        stream_fired = 1;
        beats_taken++;
        measure_input();
        stream_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
        throttle_run = 0;
      end else if (s_axis_tvalid && count_throttle) begin
        ptm_frame frame;
        frame = current_frame();
        if (frame != null)
          if (frame.beats >= 4 && !frame.complete() && !s_axis_tuser) begin
            throttle_cycles++;
            throttle_run++;
            if (throttle_run > longest_throttle)
              longest_throttle = throttle_run;
          end
      end

      for (int p = 0; p < PORTS; p++)
        if (req_valid[p] && req_ready[p]) begin
          request_fired[p] = 1;
          take_request(p);
        end

      for (int p = 0; p < PORTS; p++) begin
        if (outstanding[p].size() > 0)
          busy_cycles[p]++;
        check_response(p);
      end

      update_may_error();
      measure();
      if (measuring && input_first >= 0 && s_axis_tvalid && s_axis_tuser && !s_axis_tready)
        input_held++;
    end
    status_update();

    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish_test();
    end
    if (failures > MAX_FAILURES)
      finish_test();
    -> tick;
  end

  // scenario helpers

  task automatic cycles(int count);
    repeat (count)
      @(tick);
  endtask

  task automatic core_release(bit [3:0] ports_from_queue = 4'b0);
    release_ports = ports_from_queue;
    release_pending = 1;
    while (release_pending)
      @(tick);
    while (!(core_release_edges < 0 || tready_back))
      @(tick);
  endtask

  task automatic configure(int words, int height, logic [31:0] ctrl);
    ahb_write(REG_WIDTH, words);
    ahb_write(REG_HEIGHT, height);
    ahb_write(REG_CTRL, ctrl);
    cycles(2 * CONFIG_SETTLE);
  endtask

  task automatic wait_stream_sent(longint limit = 400000);
    longint start;
    start = cycle;
    while (stream_queue.size() > 0 || s_axis_tvalid) begin
      @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("stream input stopped with %0d beats left", stream_queue.size()));
        return;
      end
    end
  endtask

  function automatic int current_lines();
    ptm_frame frame;
    frame = current_frame();
    if (frame == null)
      return -1;
    return frame.lines;
  endfunction

  task automatic wait_lines(int lines);
    while (current_lines() < lines)
      @(tick);
  endtask

  task automatic wait_frame_lines(int index, int lines);
    while (frame_current < index)
      @(tick);
    wait_lines(lines);
  endtask

  function automatic bit ports_quiet(bit [3:0] ports = 4'hF);
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && (port_queue[p].size() > 0 || offered[p] != null || outstanding[p].size() > 0))
        return 0;
    return 1;
  endfunction

  task automatic ports_idle();
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = PORT_QUEUE;
  endtask

  task automatic wait_quiet(longint limit = 20000, bit [3:0] ports = 4'hF);
    longint start;
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        port_mode[p] = PORT_QUEUE;
    while (!ports_quiet(ports)) begin
      @(tick);
      if (cycle - start > limit) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!ports[p])
            continue;
          foreach (outstanding[p][n])
            fail($sformatf("port %0d %s taken at cycle %0d has %0d of 8 rows after %0d cycles",
                           p, outstanding[p][n].name(), outstanding[p][n].handshake, outstanding[p][n].rows, limit));
          if (offered[p] != null)
            fail($sformatf("port %0d %s offered and not taken", p, offered[p].name()));
        end
        return;
      end
    end
  endtask

  // the block holds a tuser beat that it has taken until the frame start, so the
  // start is known to have taken place once four beats of the frame are taken
  function automatic bit frame_begun(int index);
    return frames.size() > index && (frames[index].beats >= 4 || frames[index].complete());
  endfunction

  task automatic wait_frame_start(int index, longint limit, string message);
    longint start;
    start = cycle;
    while (!frame_begun(index)) begin
      @(tick);
      if (cycle - start > limit) begin
        fail(message);
        return;
      end
    end
  endtask

  task automatic wait_request(ptm_request request, longint limit = 20000);
    longint start;
    start = cycle;
    while (!request.done) begin
      @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("port %0d %s not answered within %0d cycles", request.port, request.name(), limit));
        return;
      end
    end
  endtask

  function automatic ptm_request queue_request(int p, int octave, int col, int row, bit last = 0);
    ptm_request request;
    request = new(octave, col, row, last);
    port_queue[p].push_back(request);
    return request;
  endfunction

  task automatic follow(bit [3:0] ports, int octave = -1, int lag = 20, int idle = 0);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        follow_octave[p] = octave == -2 ? p : octave;
        follow_lag[p] = lag;
        follow_idle[p] = idle;
        port_mode[p] = PORT_FOLLOW;
      end
  endtask

  // columns that reach both edges of octave o and every col mod 4
  function automatic void edge_cols(ptm_frame frame, int octave, ref int cols [$]);
    int last;
    last = frame.octave_width(octave) / 4;
    cols.delete();
    for (int c = -3; c <= 5; c++)
      cols.push_back(c);
    for (int c = last / 2; c <= last / 2 + 1; c++)
      if (c > 5)
        cols.push_back(c);
    for (int c = last - 3; c <= last; c++)
      if (c > last / 2 + 1)
        cols.push_back(c);
  endfunction

  // windows of every octave whose rows are all written and resident
  task automatic probe_resident(bit isolated, int first_port = 0, int ports = 4);
    ptm_frame frame;
    int cols [$];
    int p;
    ptm_request request;
    frame = current_frame();
    p = 0;
    for (int o = 0; o < OCTAVES; o++) begin
      edge_cols(frame, o, cols);
      for (int row = 0; row <= frame.newest_tile(o) + 1; row++)
        foreach (cols[n])
          if (frame.window_rows_written(o, row) && !frame.window_retired(o, cols[n], row)) begin
            request = queue_request(first_port + p, o, cols[n], row);
            request.isolated = isolated;
            p = (p + 1) % ports;
            if (isolated) begin
              wait_request(request, 2000);
              if (!request.done)
                isolated_missed++;
            end
          end
    end
    wait_quiet();
  endtask

  // runs of overlapping windows on every port, stepping both ways and changing
  // octave and row now and then, so that the halo is hit, missed and left stale
  task automatic halo_sweeps(int count);
    ptm_frame frame;
    int steps [9] = '{-2, -1, 0, 1, 1, 2, 2, 3, 4};
    frame = current_frame();
    for (int p = 0; p < PORTS; p++) begin
      int octave;
      int row;
      int col;
      int last_col;
      octave = p;
      row = frame.newest_tile(octave);
      col = -3;
      for (int k = 0; k < count; k++) begin
        last_col = frame.octave_width(octave) / 4 + 1;
        if (rng.chance(15)) begin
          octave = rng.below(OCTAVES);
          row = frame.newest_tile(octave) - rng.below(2);
          if (row < 0)
            row = 0;
          last_col = frame.octave_width(octave) / 4 + 1;
          col = rng.range(-3, last_col);
        end else
          col += steps[rng.below(9)];
        if (col < -3)
          col = -3;
        if (col > last_col)
          col = last_col - 3;
        void'(queue_request(p, octave, col, row));
      end
    end
    wait_quiet();
  endtask

  task automatic check_rows_registers(ptm_frame frame);
    for (int o = 0; o < OCTAVES; o++) begin
      logic [31:0] value;
      ahb_read(REG_ROWS + 12'(4 * o), value);
      if (frame.complete()) begin
        if (value < frame.octave_height(o))
          fail($sformatf("ROWS_O%0d reads %0d after a complete frame of %0d rows", o, value, frame.octave_height(o)));
      end else if (value != frame.rows_done(o))
        fail($sformatf("ROWS_O%0d reads %0d, expected %0d", o, value, frame.rows_done(o)));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    ahb_read(REG_FRAME_COUNT, value);
    if (value != frames_done)
      fail($sformatf("FRAME_COUNT reads %0d, expected %0d", value, frames_done));
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] grants;
      logic [31:0] stalls;
      ahb_read(REG_GRANT + 12'(4 * p), grants);
      ahb_read(REG_STALL + 12'(4 * p), stalls);
      if (grants > good_rows[p])
        fail($sformatf("GRANT_%0d reads %0d, more than the %0d rows read from the banks", p, grants, good_rows[p]));
      if (ports_quiet(4'b1 << p) && grants < bank_rows[p])
        fail($sformatf("GRANT_%0d reads %0d, fewer than the %0d rows that needed the banks", p, grants, bank_rows[p]));
      if (status_settled() && longint'(grants) + longint'(stalls) > busy_cycles[p])
        fail($sformatf("GRANT_%0d + STALL_%0d read %0d + %0d, more than the %0d cycles in which rd%0d had a request open",
                       p, p, grants, stalls, busy_cycles[p], p));
    end
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask);
    ahb_expect(REG_STATUS, expected, mask);
  endtask

  task automatic finish_test();
    longint requests;
    longint rows;
    longint errors;
    requests = 0;
    rows = 0;
    errors = 0;
    for (int p = 0; p < PORTS; p++) begin
      requests += requests_taken[p];
      rows += rows_taken[p];
      errors += error_rows[p];
    end
    $display("checked %0d requests, %0d response rows (%0d error rows), %0d beats, %0d frames",
             requests, rows, errors, beats_taken, frames.size());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test);
    $finish;
  endtask

  // workload: the sustained four-port sweep

  bit polling;

  task automatic poll_rows();
    logic [31:0] value;
    while (polling) begin
      ahb_read(REG_ROWS, value);
      rows_seen = int'(value[11:0]);
    end
  endtask

  task automatic test_workload();
    real rate;
    real lowest;
    real input_rate;
    bit measured;
    int height;
    height = 96;
    configure(120, height, 32'h1);
    core_release();
    stream_period = 2;
    push_lines(120, height, 1);
    count_throttle = 1;
    polling = 1;
    fork
      poll_rows();
    join_none
    for (int p = 0; p < PORTS; p++) begin
      measure_start[p] = -1;
      port_mode[p] = PORT_SWEEP;
    end
    measuring = 1;
    wait_stream_sent();
    measuring = 0;
    count_throttle = 0;
    polling = 0;
    wait_quiet();
    cycles(EVENT_DELAY + 100);

    lowest = 100.0;
    measured = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (measure_start[p] < 0 || measured_cycles[p] < 1000) begin
        fail($sformatf("port %0d: first pass not over in time (%0d cycles measured)", p, measured_cycles[p]));
        measured = 0;
        continue;
      end
      rate = 100.0 * real'(measured_rows[p]) / real'(measured_cycles[p]);
      $display("port %0d: %0d rows in %0d cycles after its first pass, %0d error rows",
               p, measured_rows[p], measured_cycles[p], error_rows[p]);
      if (rate < lowest)
        lowest = rate;
    end
    if (measured) begin
      $display("FIGURE grant_rate_pct %0.2f", lowest);
      $display("FIGURE grant_min_of_8 %0d", grant_min_of_8);
    end
    if (lowest < 87.5)
      fail($sformatf("grant rate %0.2f%% below 87.5%%", lowest));
    if (grant_min_of_8 < 7)
      fail($sformatf("a port was granted %0d times in 8 cycles, fewer than 7", grant_min_of_8));

    // input rate: beats taken over half the cycles, from the first beat after every
    // port's first pass to one cycle past the frame's last beat, less any tuser hold
    if (input_beats < 1000) begin
      fail($sformatf("input rate not measured: %0d beats after the first passes", input_beats));
    end else begin
      input_rate = 200.0 * real'(input_beats) / real'(input_last - input_first + 2 - input_held);
      $display("input: %0d beats in %0d cycles from cycle %0d, %0d cycles of tuser hold, %0d cycles throttled in all (longest %0d)",
               input_beats, input_last - input_first + 2 - input_held, input_first, input_held, throttle_cycles, longest_throttle);
      $display("FIGURE input_rate_pct %0.2f", input_rate);
      if (input_rate < 98.0)
        fail($sformatf("input rate %0.2f%% of one beat every second cycle, below 98%%", input_rate));
    end

    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    check_counters();
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] grants;
      ahb_read(REG_GRANT + 12'(4 * p), grants);
      if (grants != good_rows[p])
        fail($sformatf("GRANT_%0d reads %0d after the sweep, expected %0d rows", p, grants, good_rows[p]));
    end
    check_status(32'h0F, 32'h1F);
  endtask

  // grant_sweep: the sustained four-port sweep with the input moved against the ports' passes.
  // One frame of 64 lines at 120 words, the source holding +held beats (3 unless given) when the
  // frame is offered and gaining one every second cycle. Every request of port p is for the newest
  // tile row of octave 0 whose last row the block wrote at least ROW_AGE cycles earlier, from
  // column 60p, 60p+2 and so on to 60p+58, starting again from 60p when that tile row changes; port
  // p sends its first request p * +stagger cycles after port 0. The fewest grants of any port in
  // 8 cycles after its first pass must reach +grant_floor (7 unless given). The cycle in which each
  // row was written comes from the wrapper of tests/grant_sweep_tb.sv.
  task automatic test_grant_sweep();
    real rate;
    real lowest;
    real input_rate;
    int held;
    int grant_floor;
    bit measured;
    if (!$value$plusargs("stagger=%d", phase_stagger))
      phase_stagger = 0;
    if (!$value$plusargs("held=%d", held))
      held = 3;
    if (!$value$plusargs("grant_floor=%d", grant_floor))
      grant_floor = 7;
    $display("grant sweep: port p starts %0d p cycles after port 0, %0d beats held at the frame offer, floor %0d of 8",
             phase_stagger, held, grant_floor);
    configure(120, 64, 32'h1);
    core_release();
    stream_period = 2;
    push_lines(120, 64, 1);
    stream_tick = 0;
    stream_made = held;
    count_throttle = 1;
    for (int p = 0; p < PORTS; p++) begin
      measure_start[p] = -1;
      port_mode[p] = PORT_PHASE;
    end
    measuring = 1;
    wait_stream_sent();
    measuring = 0;
    count_throttle = 0;
    wait_quiet();
    cycles(EVENT_DELAY + 100);

    if (line_written_cycle[7] < 0)
      fail("grant sweep: no row write cycle was given, so no request was sent (run inside tests/grant_sweep_tb.sv)");
    lowest = 100.0;
    measured = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (measure_start[p] < 0 || measured_cycles[p] < 1000) begin
        fail($sformatf("port %0d: first pass not over in time (%0d cycles measured)", p, measured_cycles[p]));
        measured = 0;
        continue;
      end
      rate = 100.0 * real'(measured_rows[p]) / real'(measured_cycles[p]);
      $display("port %0d: %0d rows in %0d cycles after its first pass, %0d error rows",
               p, measured_rows[p], measured_cycles[p], error_rows[p]);
      if (rate < lowest)
        lowest = rate;
    end
    if (measured) begin
      $display("FIGURE grant_rate_pct %0.2f", lowest);
      $display("FIGURE grant_min_of_8 %0d", grant_min_of_8);
      if (grant_min_of_8 < grant_floor)
        fail($sformatf("a port was granted %0d times in 8 cycles, fewer than %0d", grant_min_of_8, grant_floor));
    end
    if (input_beats < 1000) begin
      fail($sformatf("input rate not measured: %0d beats after the first passes", input_beats));
    end else begin
      input_rate = 200.0 * real'(input_beats) / real'(input_last - input_first + 2 - input_held);
      $display("FIGURE input_rate_pct %0.2f", input_rate);
      if (input_rate < 98.0)
        fail($sformatf("input rate %0.2f%% of one beat every second cycle, below 98%%", input_rate));
    end
    check_counters();
  endtask

  // Two ports take two windows each in the same cycle. Their banks never meet, so neither
  // port may stall and each pair of windows must run without an idle cycle.
  task automatic apart_windows(int p, int octave_p, int col_p, int row_p, int q, int octave_q, int col_q, int row_q);
    ptm_request first [2];
    ptm_request second [2];
    logic [31:0] stalls_start [2];
    logic [31:0] stalls_end [2];
    ahb_read(REG_STALL + 12'(4 * p), stalls_start[0]);
    ahb_read(REG_STALL + 12'(4 * q), stalls_start[1]);
    for (int k = 0; k < 2; k++) begin
      first[k] = queue_request(p, octave_p, col_p, row_p);
      second[k] = queue_request(q, octave_q, col_q, row_q);
    end
    wait_quiet();
    cycles(SNAPSHOT_AGE);
    if (first[0].handshake != second[0].handshake)
      fail($sformatf("bench: rd%0d and rd%0d took their first windows in different cycles", p, q));
    ahb_read(REG_STALL + 12'(4 * p), stalls_end[0]);
    ahb_read(REG_STALL + 12'(4 * q), stalls_end[1]);
    if (stalls_end[0] != stalls_start[0] || stalls_end[1] != stalls_start[1])
      fail($sformatf("STALL_%0d and STALL_%0d rose by %0d and %0d on rd%0d %s and rd%0d %s, which share no bank",
                     p, q, stalls_end[0] - stalls_start[0], stalls_end[1] - stalls_start[1], p, first[0].name(), q, second[0].name()));
    if (first[1].first_cycle != first[0].last_cycle + 1 || second[1].first_cycle != second[0].last_cycle + 1)
      fail($sformatf("idle cycles between back-to-back windows on rd%0d %s and rd%0d %s, which share no bank",
                     p, first[0].name(), q, second[0].name()));
  endtask

  // Two ports ask for one window in the same cycle with nothing else running, so they meet on
  // the banks of its first row. Whichever ranks higher is granted at once and the other in the
  // next cycle, after which their rows lie on different pairs: one first row comes after 8
  // cycles, the other after 9, and the two ports stall once between them. The arbiter's pointer
  // advances every cycle, so each pair of ports is tried at all four phases of it.
  task automatic meet_windows();
    ptm_frame frame;
    int row;
    int col;
    ptm_request windows [2];
    logic [31:0] stalls_start [2];
    logic [31:0] stalls_end [2];
    longint early;
    longint late;
    longint stalls;
    frame = current_frame();
    row = frame.newest_tile(0);
    col = 1;
    for (int p = 0; p < PORTS; p++)
      for (int q = p + 1; q < PORTS; q++)
        for (int phase = 0; phase < 4; phase++) begin
          if (!frame.window_rows_written(0, row) || frame.window_retired(0, col, row)) begin
            fail($sformatf("bench: octave 0 col %0d row %0d is not resident", col, row));
            return;
          end
          cycles(SNAPSHOT_AGE);
          ahb_read(REG_STALL + 12'(4 * p), stalls_start[0]);
          ahb_read(REG_STALL + 12'(4 * q), stalls_start[1]);
          while (cycle % 4 != phase)
            @(tick);
          windows[0] = queue_request(p, 0, col, row);
          windows[1] = queue_request(q, 0, col, row);
          wait_quiet();
          cycles(SNAPSHOT_AGE);
          ahb_read(REG_STALL + 12'(4 * p), stalls_end[0]);
          ahb_read(REG_STALL + 12'(4 * q), stalls_end[1]);

          if (windows[0].handshake != windows[1].handshake) begin
            fail($sformatf("bench: rd%0d and rd%0d took %s in different cycles", p, q, windows[0].name()));
            continue;
          end
          early = windows[0].first_cycle - windows[0].handshake;
          late = windows[1].first_cycle - windows[1].handshake;
          if (early > late)
            {early, late} = {late, early};
          if (early != 8 || late != 9)
            fail($sformatf("rd%0d and rd%0d took %s in cycle %0d: first rows after %0d and %0d cycles, expected 8 and 9",
                           p, q, windows[0].name(), windows[0].handshake, early, late));
          stalls = longint'(stalls_end[0] - stalls_start[0]) + longint'(stalls_end[1] - stalls_start[1]);
          if (stalls != 1)
            fail($sformatf("STALL_%0d and STALL_%0d rose by %0d in all on %s taken by both in cycle %0d, expected 1",
                           p, q, stalls, windows[0].name(), windows[0].handshake));

          // a step of four columns keeps the halo out of the next window
          col += 4;
          if (4 * col + 7 >= frame.octave_width(0)) begin
            col = 1;
            row--;
          end
        end
  endtask

  // latency: isolated requests with the writer idle

  task automatic test_latency();
    int pauses [4] = '{24, 48, 96, 192};
    int line;
    ptm_request waiting [$];
    ptm_request burst [$];
    configure(32, 192, 32'h1);
    core_release();
    stream_gap = 0;
    measure_latency = 1;
    line = 0;
    foreach (pauses[n]) begin
      push_lines(32, pauses[n] - line, line == 0);
      wait_stream_sent();
      cycles(200);
      waiting.delete();
      wait_quiet();
      probe_resident(1);

      // Pairs of ports whose banks never meet: rd2 asks for windows below the frame, which
      // read no bank, while rd0 reads bank 6 in the first row of each window. At the right
      // edge of the stripe rd3 reads only odd words, and rd0 at octave 3 only even ones.
      if (pauses[n] == 96) begin
        apart_windows(2, 0, 2, 200, 0, 0, 0, 11);
        apart_windows(3, 0, 63, 10, 0, 3, 0, 0);
      end
      line = pauses[n];
      if (line < 192) begin
        waiting.push_back(queue_request(3, 0, 9, line / 8 + 1));
        waiting.push_back(queue_request(3, 1, -1, line / 16 + 1));
        cycles(100);
        foreach (waiting[k])
          if (waiting[k].rows > 0)
            fail($sformatf("port 3 %s answered before its rows were sent", waiting[k].name()));
      end
    end

    // back-to-back windows on each port alone
    for (int p = 0; p < PORTS; p++) begin
      burst.delete();
      for (int k = 0; k < 6; k++)
        burst.push_back(queue_request(p, k % 3, 2 * k + 4, k % 3 == 0 ? 23 : 11 - 5 * (k % 3 - 1)));
      wait_quiet();
      for (int k = 1; k < burst.size(); k++)
        if (burst[k].first_cycle != burst[k-1].last_cycle + 1)
          fail($sformatf("port %0d: %0d idle cycles between back-to-back windows", p,
                         burst[k].first_cycle - burst[k-1].last_cycle - 1));
    end

    cycles(EVENT_DELAY);
    check_counters();
    for (int p = 0; p < PORTS; p++)
      ahb_expect(REG_STALL + 12'(4 * p), 0, 32'hFFFFFFFF);
    if (isolated_missed == 0 && first_data_worst > 0) begin
      $display("FIGURE first_data_cycles %0d", first_data_worst);
      $display("FIGURE window_cycles %0d", window_worst);
    end
    if (first_data_worst > 9)
      fail($sformatf("first response row %0d cycles after the handshake, limit 9", first_data_worst));
    if (window_worst > 8)
      fail($sformatf("window took %0d cycles, limit 8", window_worst));
    if (first_data_worst == 0)
      fail("no isolated request was measured");
    meet_windows();
    halo_sweeps(60);
  endtask

  // reset_core: rst_n alone in mid-traffic

  task automatic test_reset_core();
    ptm_request first;
    int frame_index;
    logic [31:0] status;
    ahb_op_t status_reads [$];
    configure(32, 64, 32'h1);
    core_release();
    stream_gap = 1;
    push_lines(32, 64, 1);
    follow(4'b1111);
    ready_mode[2] = READY_RANDOM;
    wait_lines(30);
    ahb_write(REG_WIDTH, 20);
    cycles(100);
    #(clk_period * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
    rst_n = 0;
    cycles(12);
    stream_flush = 1;
    stream_hold = 1;
    port_flush = 4'hF;
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = PORT_IDLE;
    cycles(2);
    if (core_reset_edges < 3)
      fail("bench: core reset not seen");

    // the new frame and a request are offered in the first cycle after release
    frame_index = frames.size();
    push_lines(20, 64, 1);
    first = queue_request(0, 0, 2, 0);
    first.frame_low = frame_index;
    first.frame_high = frame_index;
    cycles(10);
    core_release(4'b0001);
    wait_request(first, 40000);
    follow(4'b1110);
    ready_mode[2] = READY_ALWAYS;
    wait_stream_sent();
    wait_quiet();
    if (frames.size() != frame_index + 1 || !frames[frame_index].complete() || frames[frame_index].width != 160)
      fail("the frame after the core reset was not taken at the new width");
    cycles(EVENT_DELAY);
    check_counters();
    check_status(32'h0F, 32'h1F);

    // A core reset a few cycles after a configuration write falls inside its handshake, which
    // the reset drops. The written set must still be applied once the core is released. Short
    // pulses end before the register side sees the core go down, so the core then receives a
    // set that was sent before it asked.
    for (int k = 0; k < 6; k++) begin
      int words;
      words = 3 + 2 * k;
      ahb_write(REG_WIDTH, words);
      ahb_write(REG_HEIGHT, 16);
      ahb_write(REG_CTRL, 32'h1);
      cycles(2 * k);
      #(clk_period * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
      rst_n = 0;
      cycles(k % 2 == 0 ? 3 : 10);
      core_release();
      cycles(100);
      check_status(32'h09, 32'h1F);
      frame_index = frames.size();
      push_lines(words, 16, 1);
      wait_stream_sent();
      wait_quiet();
      if (frames.size() != frame_index + 1 || !frames[frame_index].complete() || frames[frame_index].width != 8 * words)
        fail($sformatf("the frame after a core reset inside a configuration handshake was not taken at %0d words", words));
      else
        probe_resident(0);
    end
    cycles(EVENT_DELAY);
    check_counters();

    // status through a long core reset, from a fresh core with three frames stored
    rst_n = 0;
    cycles(4);
    core_release();
    configure(4, 16, 32'h1);
    stream_gap = 0;
    for (int f = 0; f < 3; f++)
      push_lines(4, 16, 1);
    wait_stream_sent();
    probe_resident(0);
    cycles(200);
    check_status(32'h0F, 32'h1F);
    check_counters();
    if (frames_done != 3)
      fail($sformatf("bench: %0d frames counted before the long core reset, expected 3", frames_done));
    #(clk_period * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
    rst_n = 0;
    cycles(100);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_FRAME_COUNT, status);
    for (int k = 0; k < 4; k++) begin
      ahb_read(REG_ROWS + 12'(4 * k), status);
      ahb_read(REG_GRANT + 12'(4 * k), status);
      ahb_read(REG_STALL + 12'(4 * k), status);
    end
    while (core_reset_edges < 480)
      @(tick);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_FRAME_COUNT, status);
    while (core_reset_edges < 490)
      @(tick);
    if (!status_dropped)
      fail("bench: status registers not judged in the long core reset");

    // back-to-back STATUS reads across the release, until well after the first snapshot
    for (int k = 0; k < 80; k++)
      status_reads.push_back(ahb_op(0, REG_STATUS, 0));
    ahb_read_log.delete();
    fork
      ahb_sequence(status_reads);
      begin
        cycles(10);
        core_release();
      end
    join
    if (ahb_read_log.size() != status_reads.size())
      fail($sformatf("bench: %0d STATUS reads logged of %0d", ahb_read_log.size(), status_reads.size()));
    else if (!ahb_read_log[ahb_read_log.size() - 1][0])
      fail($sformatf("STATUS read 0x%02x %0d cycles after the core reset's release, CONFIG_VALID still clear",
                     ahb_read_log[ahb_read_log.size() - 1], cycle - core_up_cycle));
    cycles(100);
    check_status(32'h09, 32'h1F);
    check_counters();

    // a configuration written while the core is in reset, after a reset in mid-frame
    configure(16, 32, 32'h1);
    stream_gap = 1;
    push_lines(16, 32, 1);
    follow(4'b1111);
    wait_lines(12);
    #(clk_period * (0.1 + 0.8 * real'(rng.below(1000)) / 1000.0));
    rst_n = 0;
    cycles(12);
    stream_flush = 1;
    stream_hold = 1;
    port_flush = 4'hF;
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = PORT_IDLE;
    cycles(40 + rng.below(40));
    ahb_write(REG_WIDTH, 6);
    cycles(rng.below(10));
    frame_index = frames.size();
    push_lines(6, 32, 1);
    core_release();
    follow(4'b1111);
    wait_stream_sent();
    wait_quiet();
    if (frames.size() != frame_index + 1 || !frames[frame_index].complete() || frames[frame_index].width != 48)
      fail("the frame after a configuration written in a core reset was not taken at 6 words");
    else
      probe_resident(0);
    cycles(EVENT_DELAY);
    check_counters();
  endtask

  // reset_ahb: hresetn alone in mid-traffic

  task automatic test_reset_ahb();
    configure(40, 48, 32'h1);
    core_release();
    stream_gap = 1;
    push_lines(40, 48, 1);
    follow(4'b1111);
    wait_lines(20);

    ahb_acquire();
    @(negedge hclk);
    hresetn = 0;
    ahb_idle();
    @(negedge hclk);
    hsel = 1;
    haddr = REG_WIDTH;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'd2;
    @(negedge hclk);
    hwdata = 32'd77;
    haddr = REG_CTRL;
    hwrite = 0;
    @(negedge hclk);
    ahb_idle();
    repeat (3)
      @(negedge hclk);
    // the first transfer after release
    hresetn = 1;
    hsel = 1;
    haddr = REG_IRQ_ENABLE;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    hwdata = 32'h1;
    @(negedge hclk);
    ahb_busy = 0;

    ahb_expect(REG_IRQ_ENABLE, 32'h1, 32'hFFFFFFFF);
    ahb_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF);
    ahb_expect(REG_WIDTH, 32'd120, 32'hFFFFFFFF);
    ahb_expect(REG_HEIGHT, 32'd1080, 32'hFFFFFFFF);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'h7);
    cycles(100);
    check_status(32'h0B, 32'h1F);

    // the frame goes on with the applied configuration
    wait_stream_sent();
    wait_quiet();
    cycles(EVENT_DELAY);
    if (!irq)
      fail("irq low after FRAME_DONE with IRQ_ENABLE.FRAME_DONE set");
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'h7);
    ahb_write(REG_IRQ_STATUS, 32'h1);

    // a frame start without a new write keeps the set the core holds
    push_lines(40, 48, 1);
    follow(4'b1111);
    wait_stream_sent();
    wait_quiet();
    if (frames[frames.size() - 1].width != 320 || frames[frames.size() - 1].height != 48)
      fail("bench: frame after the register reset not modelled at the held configuration");
    ahb_write(REG_WIDTH, 4);
    ahb_write(REG_HEIGHT, 16);
    ahb_write(REG_CTRL, 32'h1);
    cycles(2 * CONFIG_SETTLE);
    push_lines(4, 16, 1);
    follow(4'b1111);
    wait_stream_sent();
    wait_quiet();
    probe_resident(0);
    cycles(EVENT_DELAY);
    check_counters();
  endtask

  // frames: back-to-back frames, PORT_HOLD and rdN_req_last

  task automatic test_frames();
    int first;
    int next;
    ptm_request request;
    ptm_request early;
    ptm_request held [$];
    int cols0 [$] = '{0, 60, 118, 119, 238, 239, 240};
    int cols1 [$] = '{-2, 1, 59, 119, 120};
    configure(120, 32, 32'h31);
    core_release();
    stream_gap = 0;
    first = frames.size();
    push_lines(120, 32, 1);
    push_lines(10, 32, 1);
    follow(4'b1111, -1, 10);
    wait_lines(8);
    ahb_write(REG_WIDTH, 10);
    wait_lines(26);
    port_mode[0] = PORT_IDLE;
    port_mode[1] = PORT_IDLE;
    while (frames.size() < first + 2)
      @(tick);
    cycles(8);

    // unheld ports ask for rows of the new frame while the old one is held
    early = queue_request(2, 3, 0, 0);
    early.frame_low = first + 1;
    early.frame_high = first + 1;
    request = queue_request(3, 0, 8, 3);
    request.frame_low = first + 1;
    port_mode[2] = PORT_QUEUE;
    port_mode[3] = PORT_QUEUE;
    cycles(100);

    // held ports read the old frame's last tile rows at the old width
    for (int p = 0; p < 2; p++) begin
      int cols [$];
      cols = p == 0 ? cols0 : cols1;
      foreach (cols[n]) begin
        request = queue_request(p, 0, cols[n], 3);
        request.frame_low = first;
        request.frame_high = first;
      end
      for (int o = 1; o < OCTAVES; o++) begin
        request = queue_request(p, o, p == 0 ? 0 : (240 >> o) - 1, (32 >> o) / 8 - 1 + (o == 3));
        request.frame_low = first;
        request.frame_high = first;
      end
      if (p == 1) begin
        request = queue_request(p, 0, 118, 3);
        request.frame_low = first;
        request.frame_high = first;
      end
      request.last = 1;

      // after its last request the port waits for the new frame, and its halo must not serve old pixels
      request = p == 0 ? queue_request(p, 3, 1, 0) : queue_request(p, 0, 119, 3);
      request.frame_low = first + 1;
      port_mode[p] = PORT_QUEUE;
      cycles(150);
    end

    wait_lines(4);
    if (current_frame().index != first + 1)
      fail("bench: second frame not current");
    ahb_write(REG_WIDTH, 25);
    wait_quiet();
    follow(4'b1111, -1, 10);
    wait_lines(28);
    ports_idle();
    wait_quiet();
    for (int p = 0; p < 2; p++) begin
      request = queue_request(p, 0, p == 0 ? 1 : 17, 3);
      request.frame_low = first + 1;
      request.frame_high = first + 1;
      request = queue_request(p, 1, 3, 1, 1);
      request.frame_low = first + 1;
      request.frame_high = first + 1;
    end
    push_lines(25, 32, 1);
    wait_stream_sent();
    wait_quiet();
    probe_resident(0);
    if (frames.size() != first + 3 || frames[first + 2].width != 200 || frames[first + 1].width != 80)
      fail("frame widths are not 960, 80 and 200 pixels");
    cycles(EVENT_DELAY);
    check_counters();
    check_status(32'h0F, 32'h1F);

    // a waiting frame start answers errors at once, and a held port's last request
    // counts when it gets the error response
    ahb_write(REG_CTRL, 32'h11);
    ahb_write(REG_WIDTH, 16);
    cycles(2 * CONFIG_SETTLE);
    next = frames.size();
    push_lines(16, 32, 1);
    cycles(200);
    if (frame_begun(next))
      fail("the frame start did not wait for the last requests of rd0 and rd1");
    request = queue_request(2, 0, 5, 0);
    request.must_error = 1;
    wait_request(request, 300);
    request = queue_request(1, 0, 7, 1);
    request.must_error = 1;
    wait_request(request, 300);
    request = queue_request(1, 0, 9, 3, 1);
    request.frame_low = next - 1;
    request.frame_high = next - 1;
    wait_request(request, 300);
    cycles(100);
    if (frame_begun(next))
      fail("the frame start did not wait for the last request of rd0");
    request = queue_request(0, 0, 3, 0, 1);
    request.must_error = 1;
    wait_request(request, 300);
    wait_frame_start(next, 500, "the frame start still waits after the last request of rd0 got the error response");
    wait_stream_sent();
    cycles(100);

    // windows that rsp_ready keeps in the banks hold the next frame start, and a
    // request sent after the last one gets the new frame's rows
    ready_mode[0] = READY_NEVER;
    ready_mode[2] = READY_NEVER;
    held.push_back(queue_request(0, 0, 5, 2));
    held.push_back(queue_request(0, 0, 9, 2, 1));
    held.push_back(queue_request(2, 0, 11, 2));
    held.push_back(queue_request(2, 1, 3, 1));
    foreach (held[n]) begin
      held[n].frame_low = next;
      held[n].frame_high = next;
    end
    request = queue_request(0, 0, 5, 0);
    request.frame_low = next + 1;
    request.frame_high = next + 1;
    request.no_error = 1;
    cycles(100);
    push_lines(16, 32, 1);
    cycles(300);
    if (frame_begun(next + 1))
      fail("the frame start did not wait for the windows held on rd0 and rd2");
    ready_mode[0] = READY_ALWAYS;
    wait_request(held[1], 300);
    cycles(300);
    if (frame_begun(next + 1))
      fail("the frame start did not wait for the windows held on rd2");
    ready_mode[2] = READY_ALWAYS;
    wait_frame_start(next + 1, 500, "the frame start still waits after every held window was read");
    wait_request(request, 2000);
    wait_stream_sent();
    wait_quiet();
    probe_resident(0);
    cycles(EVENT_DELAY);
    check_counters();
    check_status(32'h0F, 32'h1F);
  endtask

  // tall: a 1080-line stripe to the last tile row of every octave

  task automatic test_tall();
    ptm_request beyond [$];
    configure(8, 1080, 32'h1);
    core_release();
    stream_gap = 0;
    push_lines(8, 1080, 1);
    follow(4'b0111, -2, 25);

    // tile rows below the last line are admitted without waiting for the frame's end
    wait_lines(100);
    port_mode[3] = PORT_QUEUE;
    beyond.push_back(queue_request(3, 3, 1, 17));
    beyond.push_back(queue_request(3, 3, -1, 40));
    beyond.push_back(queue_request(3, 2, 0, 40));
    foreach (beyond[n])
      wait_request(beyond[n], 300);
    follow(4'b1000, -2, 25);
    wait_stream_sent();
    wait_quiet();
    probe_resident(0);
    cycles(EVENT_DELAY);
    check_rows_registers(current_frame());
    check_counters();

    // frames whose octave 1 ends on the first row of a tile row
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    octave_one_last(34);
    octave_one_last(35);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    check_counters();
  endtask

  // Two windows on octave 1 tile row 0 that rsp_ready keeps in the banks stop the writer before
  // octave 1 row 16, the first row of tile row 2. At a height of 34 or 35 that is octave 1's last
  // row, and octaves 0, 2 and 3 are complete without it, so the frame must not yet count as done.
  // The model counts a frame at its last beat and allows EVENT_DELAY cycles for the registers to
  // follow, so the hold ends well within that.
  task automatic octave_one_last(int height);
    int index;
    longint start;
    logic [31:0] value;
    logic [31:0] count;
    ptm_request held [$];
    ahb_write(REG_IRQ_STATUS, 32'h1);
    configure(2, height, 32'h1);
    index = frames.size();
    ports_idle();
    ready_mode[0] = READY_NEVER;
    push_lines(2, height, 1);
    wait_frame_lines(index, 16);
    for (int k = 0; k < 2; k++) begin
      held.push_back(queue_request(0, 1, 0, 0));
      held[k].frame_low = index;
      held[k].frame_high = index;
    end
    wait_stream_sent();
    start = cycle;
    if (!frames[index].complete())
      fail("bench: the held frame's last line was not taken");
    count = 32'((frames_done - 1) % 65536);

    // the block's view while octave 1's last row waits
    while (cycle - start < 60) begin
      @(tick);
      if (irq) begin
        fail($sformatf("irq high with octave 1's last row not stored (height %0d)", height));
        break;
      end
    end
    ahb_read(REG_ROWS + 12'd4, value);
    if (value != frames[index].octave_height(1) - 1)
      fail($sformatf("ROWS_O1 reads %0d while rd0 holds octave 1 tile row 0, expected %0d (height %0d)",
                     value, frames[index].octave_height(1) - 1, height));
    for (int o = 0; o < OCTAVES; o++) begin
      if (o == 1)
        continue;
      ahb_read(REG_ROWS + 12'(4 * o), value);
      if (value != frames[index].octave_height(o))
        fail($sformatf("ROWS_O%0d reads %0d with the last line taken, expected %0d (height %0d)",
                       o, value, frames[index].octave_height(o), height));
    end
    ahb_read(REG_FRAME_COUNT, value);
    if (value != count)
      fail($sformatf("FRAME_COUNT reads %0d before octave 1's last row is stored, expected %0d (height %0d)",
                     value, count, height));
    ahb_read(REG_IRQ_STATUS, value);
    if (value[IRQ_FRAME_DONE])
      fail($sformatf("IRQ_STATUS.FRAME_DONE set before octave 1's last row is stored (height %0d)", height));
    ahb_read(REG_STATUS, value);
    if (value[2])
      fail($sformatf("STATUS read 0x%02x: FRAME_COMPLETE set before octave 1's last row is stored (height %0d)",
                     value, height));
    if (irq)
      fail($sformatf("irq high with octave 1's last row not stored (height %0d)", height));
    if (cycle - start > EVENT_DELAY / 2)
      fail($sformatf("bench: the hold lasted %0d cycles past the last beat", cycle - start));

    // the frame completes once the windows are read
    ready_mode[0] = READY_ALWAYS;
    foreach (held[n])
      wait_request(held[n], 500);
    wait_quiet();
    cycles(EVENT_DELAY);
    if (!irq)
      fail($sformatf("irq low after the frame of height %0d completed", height));
    ahb_expect(REG_FRAME_COUNT, count + 1, 32'hFFFF);
    ahb_expect(REG_STATUS, 32'h04, 32'h04);
    check_rows_registers(frames[index]);
  endtask

  // width: stripes that are not a multiple of 64 pixels, and a width change
  // while windows of the old stripe are still read

  task automatic test_width();
    int first;
    ptm_request request;
    ptm_request held [$];
    configure(101, 24, 32'h1);
    core_release();
    first = frames.size();
    stream_gap = 0;
    push_lines(101, 24, 1);
    follow(4'b1111, -1, 20);
    wait_lines(8);
    ahb_write(REG_WIDTH, 25);
    ahb_write(REG_HEIGHT, 48);
    wait_stream_sent();
    wait_quiet();
    probe_resident(0);
    halo_sweeps(40);

    // right-edge windows of the old stripe, held back by rsp_ready
    ready_mode[0] = READY_NEVER;
    port_mode[0] = PORT_QUEUE;
    for (int k = 0; k < 5; k++)
      held.push_back(queue_request(0, k % 4, (808 >> (k % 4)) / 4 - 2 + k % 2, k < 4 ? 2 >> k : 1));
    cycles(60);
    push_lines(25, 48, 1);
    while (frames.size() < first + 2)
      @(tick);

    // a window was admitted under the old stripe if the next request was taken before the tuser beat
    for (int k = 0; k + 1 < held.size(); k++)
      if (held[k + 1].handshake >= 0 && held[k + 1].handshake < frames[first + 1].start_cycle) begin
        held[k].frame_low = first;
        held[k].frame_high = first;
      end
    if (held[0].frame_high != first)
      note("no right-edge window was admitted before the width change");
    cycles(300);
    ready_mode[0] = READY_ALWAYS;
    foreach (held[n])
      wait_request(held[n]);
    follow(4'b1111, -1, 20);
    wait_lines(4);
    ahb_write(REG_WIDTH, 1);
    ahb_write(REG_HEIGHT, 16);
    wait_stream_sent();
    wait_quiet();
    probe_resident(0);

    push_lines(1, 16, 1);
    follow(4'b1111);
    wait_stream_sent();
    wait_quiet();
    probe_resident(0);
    if (frames.size() != first + 3 || frames[first + 1].width != 200 || frames[first + 2].width != 8)
      fail("frame widths are not 808, 200 and 8 pixels");
    cycles(EVENT_DELAY);
    check_counters();
  endtask

  task automatic read_stalls(output longint sum);
    logic [31:0] value;
    sum = 0;
    for (int p = 0; p < 2; p++) begin
      ahb_read(REG_STALL + 12'(4 * p), value);
      sum += value;
    end
  endtask

  // backpressure: random rsp_ready with long stalls

  task automatic test_backpressure();
    int words;
    int height;
    int index;
    int seeds;
    longint stalls [2];
    configure(32, 64, 32'h1);
    core_release();
    stream_gap = 0;
    stream_gap_max = 2;

    // two ports on one phase, both lanes straddling a pair in different words: one
    // of them loses the first row of every pair of windows and must hold both lanes
    index = frames.size();
    push_lines(32, 64, 1);
    wait_stream_sent();
    cycles(EVENT_DELAY);
    read_stalls(stalls[0]);
    for (int n = 0; n < 12; n++) begin
      int octave;
      octave = n % 2;
      void'(queue_request(0, octave, 2 * n + 1, frames[index].newest_tile(octave)));
      void'(queue_request(1, octave, 2 * n + 5, frames[index].newest_tile(octave)));
      wait_quiet();
    end
    cycles(EVENT_DELAY);
    read_stalls(stalls[1]);
    if (stalls[1] - stalls[0] < 12)
      fail($sformatf("STALL_0 and STALL_1 rose by %0d over 12 pairs of windows that meet on every bank",
                     stalls[1] - stalls[0]));

    // stripes of random size, each configured while the one before is stored, once for
    // every seed from +seed on
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 1;
    for (int s = 0; s < seeds; s++) begin
      if (s > 0) begin
        rng = new(longint'(seed + s));
        ahb_write(REG_WIDTH, 32);
        ahb_write(REG_HEIGHT, 64);
        cycles(2 * CONFIG_SETTLE);
      end
      for (int p = 0; p < PORTS; p++)
        ready_mode[p] = READY_RANDOM;
      follow(4'b1111, -1, 20);
      words = 32;
      height = 64;
      for (int k = 0; k < 3; k++) begin
        index = frames.size();
        push_lines(words, height, 1);
        while (frame_certain < index)
          @(tick);
        height = rng.range(16, 64);
        words = rng.range(1, 3000 / height);
        if (words > 120)
          words = 120;
        ahb_write(REG_WIDTH, words);
        ahb_write(REG_HEIGHT, height);
        cycles(2 * CONFIG_SETTLE);
      end
      wait_stream_sent();
      wait_quiet(40000);
      for (int p = 0; p < PORTS; p++)
        if (requests_taken[p] * 8 != rows_taken[p])
          fail($sformatf("port %0d: %0d requests and %0d rows (seed %0d)", p, requests_taken[p], rows_taken[p], seed + s));
      cycles(EVENT_DELAY);
      check_counters();
    end
  endtask

  // queue_full: one port's response queue held full

  task automatic test_queue_full();
    configure(16, 32, 32'h1);
    core_release();
    stream_gap = 0;
    push_lines(16, 32, 1);
    wait_stream_sent();
    cycles(EVENT_DELAY);
    ports_idle();
    for (int p = 0; p < PORTS; p++)
      fill_queue(p, (p + 1) % PORTS);
    cycles(EVENT_DELAY);
    check_counters();
  endtask

  // Port p asks for eight windows whose rows all need the banks, with rsp_ready low, while
  // port q reads on. The queue then holds RESPONSE_DEPTH rows, the generator has spent its
  // credits, and GRANT_p must stand still. No row arrives while it stands, so an entry
  // written without an arriving row would overwrite the oldest one held.
  task automatic fill_queue(int p, int q);
    int gaps [12] = '{0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 20};
    ptm_request windows [$];
    ptm_request other [$];
    logic [31:0] grants_start;
    logic [31:0] grants_full;
    logic [31:0] stalls_full;
    logic [31:0] value;
    longint taken_start;
    longint taken;
    longint start;
    int other_done;
    cycles(SNAPSHOT_AGE);
    ahb_read(REG_GRANT + 12'(4 * p), grants_start);
    taken_start = rows_taken[p];

    // fill
    ready_mode[p] = READY_NEVER;
    for (int k = 0; k < 8; k++)
      if (k % 2 == 0)
        windows.push_back(queue_request(p, 0, 3 + 3 * k, 3));
      else
        windows.push_back(queue_request(p, 1, 2 + k, 1));
    for (int k = 0; k < 24; k++)
      other.push_back(queue_request(q, 0, 2 + k, 2 + k % 2));
    start = cycle;
    while (!windows[0].presented && cycle - start < 200)
      @(tick);
    if (!windows[0].presented)
      fail($sformatf("port %0d %s: no response row within 200 cycles", p, windows[0].name()));

    // held full
    cycles(SNAPSHOT_AGE);
    ahb_read(REG_GRANT + 12'(4 * p), grants_full);
    ahb_read(REG_STALL + 12'(4 * p), stalls_full);
    if (grants_full != grants_start + RESPONSE_DEPTH)
      fail($sformatf("GRANT_%0d rose by %0d with rd%0d_rsp_ready low, expected %0d rows issued into an empty queue",
                     p, grants_full - grants_start, p, RESPONSE_DEPTH));
    cycles(SNAPSHOT_AGE);
    ahb_read(REG_GRANT + 12'(4 * p), value);
    if (value != grants_full)
      fail($sformatf("GRANT_%0d rose from %0d to %0d while rd%0d's queue was full", p, grants_full, value, p));
    ahb_read(REG_STALL + 12'(4 * p), value);
    if (value != stalls_full)
      fail($sformatf("STALL_%0d rose from %0d to %0d while rd%0d's queue was full", p, stalls_full, value, p));
    other_done = 0;
    foreach (other[n])
      other_done += other[n].done;
    if (other_done == 0)
      fail($sformatf("rd%0d finished no window while rd%0d's queue was full", q, p));

    // single-cycle rsp_ready, some of them meeting an arriving row
    @(tick);
    taken = rows_taken[p];
    foreach (gaps[n]) begin
      ready_mode[p] = READY_ONCE;
      @(tick);
      if (rows_taken[p] != taken + n + 1) begin
        fail($sformatf("rd%0d_rsp_valid low at single-cycle rsp_ready %0d with rows queued", p, n));
        break;
      end
      cycles(gaps[n]);
    end
    cycles(SNAPSHOT_AGE);
    ahb_read(REG_GRANT + 12'(4 * p), value);
    if (value != grants_full + $size(gaps))
      fail($sformatf("GRANT_%0d reads %0d after %0d single rows were taken from a full queue, expected %0d",
                     p, value, $size(gaps), grants_full + $size(gaps)));
    cycles(SNAPSHOT_AGE);
    ahb_read(REG_GRANT + 12'(4 * p), grants_full);
    if (grants_full != value)
      fail($sformatf("GRANT_%0d rose from %0d to %0d while rd%0d's queue was full again", p, value, grants_full, p));

    // release: the queue gives its rows back to back
    @(tick);
    taken = rows_taken[p];
    ready_mode[p] = READY_ALWAYS;
    for (int k = 1; k <= RESPONSE_DEPTH; k++) begin
      @(tick);
      if (rows_taken[p] != taken + k) begin
        fail($sformatf("rd%0d gave %0d rows in the first %0d cycles after rsp_ready rose, expected a full queue of %0d",
                       p, rows_taken[p] - taken, k, RESPONSE_DEPTH));
        break;
      end
    end
    foreach (windows[n])
      wait_request(windows[n], 2000);
    foreach (other[n])
      wait_request(other[n], 2000);
    wait_quiet();
    if (rows_taken[p] - taken_start != 8 * windows.size())
      fail($sformatf("rd%0d gave %0d rows for %0d windows", p, rows_taken[p] - taken_start, windows.size()));
    cycles(SNAPSHOT_AGE);
    ahb_read(REG_GRANT + 12'(4 * p), value);
    if (value != grants_start + 8 * windows.size())
      fail($sformatf("GRANT_%0d rose by %0d over %0d rows", p, value - grants_start, 8 * windows.size()));
  endtask

  // ahb: the register map

  task automatic test_ahb();
    logic [31:0] value;
    ahb_op_t ops [$];
    ahb_op_t op;
    int frame_index;
    int unmapped [$] = '{12'h01C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    int bad_widths [$] = '{0, 121, 127};
    int bad_heights [$] = '{0, 15, 2048};
    ptm_request request;

    // reset values, with the core still in reset
    ahb_expect(REG_CTRL, 0, 32'hFFFFFFFF);
    ahb_expect(REG_WIDTH, 120, 32'hFFFFFFFF);
    ahb_expect(REG_HEIGHT, 1080, 32'hFFFFFFFF);
    ahb_expect(REG_IRQ_ENABLE, 0, 32'hFFFFFFFF);
    ahb_expect(REG_IRQ_STATUS, 0, 32'hFFFFFFFF);
    ahb_expect(REG_STATUS, 0, 32'hFFFFFFEF);
    ahb_expect(REG_FRAME_COUNT, 0, 32'hFFFFFFFF);
    for (int k = 0; k < 4; k++) begin
      ahb_expect(REG_ROWS + 12'(4 * k), 0, 32'hFFFFFFFF);
      ahb_expect(REG_GRANT + 12'(4 * k), 0, 32'hFFFFFFFF);
      ahb_expect(REG_STALL + 12'(4 * k), 0, 32'hFFFFFFFF);
    end
    foreach (unmapped[n]) begin
      ahb_write(12'(unmapped[n]), 32'hFFFFFFFF);
      ahb_expect(12'(unmapped[n]), 0, 32'hFFFFFFFF);
    end

    // read and write, reserved bits, illegal values
    ahb_write(REG_CTRL, 32'hFFFFFFFF);
    ahb_expect(REG_CTRL, 32'hF1, 32'hFFFFFFFF);
    ahb_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'hF, 32'hFFFFFFFF);
    ahb_write(REG_IRQ_ENABLE, 0);
    ahb_write(REG_CTRL, 0);
    ahb_write(REG_WIDTH, 1);
    ahb_expect(REG_WIDTH, 1, 32'hFFFFFFFF);
    foreach (bad_widths[n]) begin
      ahb_write(REG_WIDTH, bad_widths[n]);
      ahb_expect(REG_WIDTH, 1, 32'hFFFFFFFF);
    end
    ahb_write(REG_WIDTH, 120);
    ahb_expect(REG_WIDTH, 120, 32'hFFFFFFFF);
    ahb_write(REG_HEIGHT, 2047);
    ahb_expect(REG_HEIGHT, 2047, 32'hFFFFFFFF);
    foreach (bad_heights[n]) begin
      ahb_write(REG_HEIGHT, bad_heights[n]);
      ahb_expect(REG_HEIGHT, 2047, 32'hFFFFFFFF);
    end
    ahb_write(REG_HEIGHT, 16);
    ahb_expect(REG_HEIGHT, 16, 32'hFFFFFFFF);
    ahb_write(REG_STATUS, 32'hFFFFFFFF);
    ahb_write(REG_FRAME_COUNT, 32'hFFFF);
    ahb_write(REG_ROWS, 32'hFFF);
    ahb_write(REG_GRANT, 32'hFFFF);
    ahb_expect(REG_FRAME_COUNT, 0, 32'hFFFFFFFF);
    ahb_expect(REG_ROWS, 0, 32'hFFFFFFFF);
    ahb_expect(REG_GRANT, 0, 32'hFFFFFFFF);

    // transfer sizes: writes other than words are ignored, reads return the word
    ahb_transfer(1, REG_WIDTH, 32'd8, 3'd0, value);
    ahb_transfer(1, REG_WIDTH + 12'd1, 32'h0800, 3'd0, value);
    ahb_transfer(1, REG_HEIGHT, 32'd64, 3'd1, value);
    ahb_transfer(1, REG_HEIGHT + 12'd2, 32'h00400000, 3'd1, value);
    ahb_transfer(0, REG_WIDTH + 12'd1, 0, 3'd0, value);
    if (value != 120)
      fail($sformatf("byte read of WIDTH returned 0x%08x", value));
    ahb_transfer(0, REG_HEIGHT + 12'd2, 0, 3'd1, value);
    if (value != 16)
      fail($sformatf("halfword read of HEIGHT returned 0x%08x", value));

    // unselected, IDLE, BUSY and not-ready cycles take no effect
    ops.delete();
    op = ahb_op(1, REG_WIDTH, 32'd9);
    op.select = 0;
    ops.push_back(op);
    op = ahb_op(1, REG_WIDTH, 32'd10);
    op.trans = 2'b00;
    ops.push_back(op);
    op = ahb_op(1, REG_WIDTH, 32'd11);
    op.trans = 2'b01;
    ops.push_back(op);
    op = ahb_op(1, REG_WIDTH, 32'd12);
    op.ready = 0;
    ops.push_back(op);
    op = ahb_op(1, REG_HEIGHT, 32'd13);
    op.trans = 2'b00;
    ops.push_back(op);
    ahb_sequence(ops);
    ahb_expect(REG_WIDTH, 120, 32'hFFFFFFFF);

    // back-to-back: a read right after a write sees the new value
    ops.delete();
    ops.push_back(ahb_op(1, REG_WIDTH, 32'd33));
    ops.push_back(ahb_op(0, REG_WIDTH, 0));
    ops.push_back(ahb_op(1, REG_HEIGHT, 32'd100));
    ops.push_back(ahb_op(1, REG_WIDTH, 32'd8));
    ops.push_back(ahb_op(0, REG_HEIGHT, 0));
    ops.push_back(ahb_op(0, REG_WIDTH, 0));
    ahb_read_log.delete();
    ahb_sequence(ops);
    if (ahb_read_log.size() != 3 || ahb_read_log[0] != 33 || ahb_read_log[1] != 100 || ahb_read_log[2] != 8)
      fail("back-to-back reads after writes did not return the written values");

    // the core takes its configuration when released, and writes whose field is legal
    // but whose whole word is not leave it as it was
    ahb_write(REG_HEIGHT, 32);
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_WIDTH, 32'h190);
    ahb_write(REG_WIDTH, 32'h80000010);
    ahb_write(REG_HEIGHT, 32'h818);
    ahb_write(REG_HEIGHT, 32'h00010018);
    ahb_expect(REG_WIDTH, 8, 32'hFFFFFFFF);
    ahb_expect(REG_HEIGHT, 32, 32'hFFFFFFFF);
    cycles(CONFIG_SETTLE);
    check_status(32'h10, 32'h10);
    core_release();
    cycles(100);
    check_status(32'h09, 32'h1F);

    // the set takes two synchronizer stages to reach the core, so STATUS read in the cycle
    // after a configuration write, or one cycle later, still shows CONFIG_BUSY
    for (int gap = 0; gap < 2; gap++) begin
      ops.delete();
      ops.push_back(ahb_op(1, REG_CTRL, 32'h1));
      if (gap > 0) begin
        op = ahb_op(0, REG_STATUS, 0);
        op.trans = 2'b00;
        ops.push_back(op);
      end
      ops.push_back(ahb_op(0, REG_STATUS, 0));
      ahb_read_log.delete();
      ahb_sequence(ops);
      if (ahb_read_log.size() != 1)
        fail("bench: no STATUS read after the configuration write");
      else if (!ahb_read_log[0][4])
        fail($sformatf("STATUS read 0x%02x %0d cycles after the data phase of a configuration write, CONFIG_BUSY expected",
                       ahb_read_log[0], gap + 1));
      cycles(CONFIG_SETTLE);
    end
    cycles(CONFIG_SETTLE);
    check_status(32'h09, 32'h1F);

    // status registers in mid-frame
    stream_gap = 0;
    push_lines(8, 20, 1);
    wait_stream_sent();
    cycles(EVENT_DELAY);
    check_rows_registers(current_frame());
    check_status(32'h0B, 32'h1F);
    ahb_expect(REG_IRQ_STATUS, 0, 32'hFFFFFFFF);
    for (int p = 0; p < PORTS; p++)
      for (int c = 2; c <= 10; c += 2)
        void'(queue_request(p, 0, c, 1));
    ports_idle();
    wait_quiet();
    cycles(EVENT_DELAY);
    for (int p = 0; p < PORTS; p++)
      ahb_expect(REG_GRANT + 12'(4 * p), 40, 32'hFFFFFFFF);
    check_counters();

    // FRAME_DONE, with and without IRQ_ENABLE
    push_lines(8, 12, 0);
    wait_stream_sent();
    cycles(EVENT_DELAY);
    check_status(32'h0F, 32'h1F);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFFFFFF);
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    cycles(10);
    if (!irq)
      fail("irq low with FRAME_DONE set and enabled");
    ahb_write(REG_IRQ_STATUS, 32'h0);
    ahb_transfer(1, REG_IRQ_STATUS, 32'h1, 3'd0, value);
    ahb_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFFFFFF);
    ahb_write(REG_IRQ_STATUS, 32'h1);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFFFFFF);
    cycles(10);
    if (irq)
      fail("irq high after FRAME_DONE was cleared");

    // OVERFLOW, then FRAMING, then READ_ERROR
    ahb_write(REG_IRQ_ENABLE, 32'hE);
    for (int k = 0; k < 5; k++)
      push_beat(rng.word(), 0, k == 4);
    wait_stream_sent();
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 32'h4, 32'hFFFFFFFF);
    if (!irq)
      fail("irq low with OVERFLOW set and enabled");
    ahb_write(REG_IRQ_STATUS, 32'h4);
    frame_index = frames.size();
    push_lines(8, 32, 1);
    stream_queue[stream_queue.size() - 30 * 8].last = 1;
    stream_queue[stream_queue.size() - 29 * 8 - 1].last = 0;
    wait_frame_lines(frame_index, 20);
    request = queue_request(0, 0, 3, 0);
    request.must_error = 1;
    wait_stream_sent();
    wait_quiet();
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 32'hB, 32'hFFFFFFFF);
    ahb_write(REG_IRQ_STATUS, 32'h2);
    ahb_expect(REG_IRQ_STATUS, 32'h9, 32'hFFFFFFFF);
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFFFFFF);

    // an event arriving with a clear of its own bit: the event wins
    ahb_write(REG_IRQ_ENABLE, 32'h2);
    cycles(10);
    irq_high_edges = 0;
    push_lines(8, 1, 1);
    push_beat(rng.word(), 0, 0);
    ops.delete();
    for (int k = 0; k < 200; k++)
      ops.push_back(ahb_op(1, REG_IRQ_STATUS, 32'h2));
    fork
      ahb_sequence(ops);
    join_none
    cycles(40);
    push_beat(rng.word(), 1, 0);
    for (int k = 2; k < 8; k++)
      push_beat(rng.word(), 0, k == 7);
    push_lines(8, 3, 0);
    while (ahb_busy)
      @(tick);
    if (irq_high_edges == 0)
      fail("FRAMING event lost under back-to-back clears of its bit");
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFFFFFF);
    cycles(10);
    if (irq)
      fail("irq high after the clears stopped");

    wait_stream_sent();
    ahb_write(REG_IRQ_ENABLE, 0);
    push_lines(8, 32, 1);
    wait_stream_sent();
    wait_quiet();
    cycles(EVENT_DELAY);
    check_counters();
    carry_counters();
  endtask

  // Four ports read windows of both lanes and both words of a pair, whose banks often meet,
  // until STALL_0 has passed 65,536, so that every counter carries into its upper half. rd1
  // takes its rows with gaps while GRANT_1 passes 65,536, so that its carry meets a pause.
  task automatic carry_counters();
    ptm_frame frame;
    logic [31:0] stalls;
    logic [31:0] grants;
    longint start;
    frame = current_frame();
    stalls = 0;
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      port_mode[p] = PORT_QUEUE;
    while (stalls < 66000 && cycle - start < 400000) begin
      ahb_read(REG_GRANT + 12'd4, grants);
      ready_mode[1] = grants > 64000 && grants < 67000 ? READY_RANDOM : READY_ALWAYS;
      for (int p = 0; p < PORTS; p++)
        while (port_queue[p].size() < 64) begin
          int octave;
          octave = p == 0 ? 1 : rng.below(2);
          void'(queue_request(p, octave, 2 * rng.below(octave == 0 ? 7 : 3) + 1, frame.newest_tile(octave) - rng.below(2)));
        end
      cycles(500);
      ahb_read(REG_STALL, stalls);
    end
    wait_quiet();
    cycles(EVENT_DELAY);
    $display("counters: %0d cycles of reads, STALL_0 at %0d", cycle - start, stalls);
    if (stalls < 66000)
      fail($sformatf("STALL_0 reached only %0d in %0d cycles of reads", stalls, cycle - start));
    check_counters();
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(REG_GRANT + 12'(4 * p), grants);
      if (grants != good_rows[p])
        fail($sformatf("GRANT_%0d reads %0d, expected %0d rows", p, grants, good_rows[p]));
    end
  endtask

  // lag: readers behind the writer

  task automatic test_lag();
    longint start;
    int index;
    ptm_request request;
    ptm_request waiting [$];
    ptm_request held [$];
    configure(16, 128, 32'h1);
    ahb_write(REG_IRQ_ENABLE, 32'h8);
    core_release();
    stream_gap = 1;
    push_lines(16, 96, 1);
    follow(4'b0011, 0, 50);
    wait_stream_sent();
    ports_idle();
    wait_quiet();
    cycles(300);

    // rows not yet written wait
    waiting.push_back(queue_request(3, 0, 4, 12));
    waiting.push_back(queue_request(3, 1, 7, 6));
    waiting.push_back(queue_request(3, 3, 1, 1));
    cycles(300);
    foreach (waiting[n])
      if (waiting[n].rows > 0)
        fail($sformatf("%s answered before its rows were sent", waiting[n].name()));

    // continuous reads of tile row 10 while the writer starts tile row 12
    for (int p = 0; p < 3; p++)
      port_mode[p] = PORT_QUEUE;
    count_throttle = 1;
    longest_throttle = 0;
    push_lines(16, 4, 0);
    for (int k = 0; k < 120; k++)
      for (int p = 0; p < 3; p++)
        void'(queue_request(p, 0, 2 * (k % 16) - 1, 10));
    wait_stream_sent();
    for (int p = 0; p < 3; p++)
      port_queue[p].delete();
    wait_quiet(20000, 4'b0111);
    count_throttle = 0;
    if (longest_throttle > 200)
      fail($sformatf("stream input held for %0d cycles by reads of the old tile row", longest_throttle));

    // tile row 10 has retired, tile row 11 is still resident
    request = queue_request(0, 0, 6, 10);
    request.must_error = 1;
    void'(queue_request(1, 0, 6, 11));
    wait_quiet(20000, 4'b0011);
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 32'h8, 32'h8);
    if (!irq)
      fail("irq low with READ_ERROR set and enabled");

    // windows on tile row 11 that rsp_ready keeps in the banks stop the writer before
    // tile row 13, and their rows are still tile row 11's when they are read
    ready_mode[0] = READY_NEVER;
    held.push_back(queue_request(0, 0, 3, 11));
    held.push_back(queue_request(0, 0, 9, 11));
    cycles(100);
    count_throttle = 1;
    longest_throttle = 0;
    push_lines(16, 28, 0);
    start = cycle;
    while (longest_throttle < 200 && cycle - start < 4000)
      @(tick);
    count_throttle = 0;
    if (longest_throttle < 200)
      fail($sformatf("s_axis_tready did not fall while rd0 held two windows on tile row 11 (%0d lines taken)",
                     current_lines()));
    ready_mode[0] = READY_ALWAYS;
    foreach (held[n])
      wait_request(held[n], 500);
    follow(4'b0011, 0, 50);
    wait_stream_sent();
    wait_quiet();
    foreach (waiting[n])
      if (!waiting[n].done)
        fail($sformatf("%s not answered after its rows were written", waiting[n].name()));

    // windows right of the octave 1 stripe read only their parent, so the parent's retired
    // tile rows give the error response and the window's own retired rows do not
    for (int row = 0; row <= 5; row++) begin
      request = queue_request(0, 1, 16 + row % 2, row);
      request.must_error = row < 5;
      request.no_error = row == 5;
    end
    wait_quiet();
    cycles(EVENT_DELAY);
    check_counters();

    // rd0 holds two windows on octave 3 tile row 1, which stops the writer before octave 3
    // tile row 3 (line 199); with 21 words a line the write queue fills to its last entry
    ahb_write(REG_WIDTH, 21);
    ahb_write(REG_HEIGHT, 208);
    cycles(2 * CONFIG_SETTLE);
    stream_gap = 0;
    index = frames.size();
    push_lines(21, 208, 1);
    while (frame_current < index || current_frame().rows_done(3) < 16)
      @(tick);
    held.delete();
    ready_mode[0] = READY_NEVER;
    held.push_back(queue_request(0, 3, 0, 1));
    held.push_back(queue_request(0, 3, 2, 1));
    wait_lines(190);
    count_throttle = 1;
    longest_throttle = 0;
    cycles(800);
    count_throttle = 0;
    if (longest_throttle < 400)
      fail($sformatf("s_axis_tready did not fall while rd0 held two windows on octave 3 tile row 1 (%0d lines taken)",
                     current_lines()));
    ready_mode[0] = READY_ALWAYS;
    foreach (held[n])
      wait_request(held[n], 500);
    wait_stream_sent();
    wait_quiet();
    probe_resident(0);
    cycles(EVENT_DELAY);
    check_rows_registers(frames[index]);
    check_counters();
  endtask

  // framing: misplaced flags and beats outside a frame

  task automatic test_framing();
    int first;
    int cut;
    int next;
    ptm_request request;
    configure(8, 24, 32'h1);
    ahb_write(REG_IRQ_ENABLE, 32'hF);
    core_release();
    stream_gap = 0;

    // beats before the first tuser are dropped without a flag
    for (int k = 0; k < 5; k++)
      push_beat(rng.word(), 0, k == 4);
    wait_stream_sent();
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 0, 32'hFFFFFFFF);
    check_status(32'h09, 32'h0B);

    // tlast early and missing, tuser in mid-line
    first = frames.size();
    push_lines(8, 24, 1);
    stream_queue[2 * 8 + 3].last = 1;
    stream_queue[2 * 8 + 7].last = 0;
    stream_queue[5 * 8 + 4].user = 1;
    follow(4'b1111, -1, 0);
    wait_stream_sent();
    wait_quiet();
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 32'h3, 32'h7);
    ahb_write(REG_IRQ_STATUS, 32'h3);
    if (frames.size() != first + 1)
      fail("bench: tuser in mid-line started a frame in the model");

    // beats after the last line are dropped as an overflow
    for (int k = 0; k < 10; k++)
      push_beat(rng.word(), 0, k % 8 == 7);
    wait_stream_sent();
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 32'h4, 32'h7);
    ahb_write(REG_IRQ_STATUS, 32'h4);
    probe_resident(0);

    // tuser before the last line cuts the frame, and a request waits into the next
    push_lines(8, 13, 1);
    push_beat(rng.word(), 0, 0);
    push_beat(rng.word(), 0, 0);
    push_beat(rng.word(), 1, 0);
    for (int k = 3; k < 8; k++)
      push_beat(rng.word(), 0, k == 7);
    wait_frame_lines(first + 1, 10);
    request = queue_request(0, 0, 4, 2);
    request.frame_low = first + 2;
    cycles(20);
    push_lines(8, 24, 1);
    stream_queue[stream_queue.size() - 1].last = 0;
    push_lines(8, 24, 1);
    follow(4'b1110, -1, 20);
    wait_stream_sent();
    wait_quiet();
    if (!request.done)
      fail("request for a row of the cut frame was not answered in the next frame");
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 32'h3, 32'h7);
    if (frames.size() != first + 4 || frames[first + 1].complete() || !frames[first + 3].complete())
      fail("bench: frames not modelled as cut and complete");
    check_counters();
    check_status(32'h0F, 32'h1F);

    // a held port waiting on a frame cut after its first line gets the error response
    // once the cut frame is stored, and its last request then lets the next frame start
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_write(REG_CTRL, 32'h11);
    cycles(2 * CONFIG_SETTLE);
    cut = frames.size();
    push_lines(8, 1, 1);
    while (!frame_begun(cut))
      @(tick);
    request = queue_request(0, 0, 1, 0);
    request.must_error = 1;
    while (request.handshake < 0)
      @(tick);
    cycles(100);
    if (request.presented)
      fail("a request for rows not yet written was answered before its frame was cut");
    push_lines(8, 24, 1);
    wait_request(request, 1000);
    cycles(100);
    if (frame_begun(cut + 1))
      fail("the frame start after a cut frame did not wait for the last request of rd0");
    request = queue_request(0, 3, 0, 1, 1);
    request.frame_low = cut;
    request.frame_high = cut;
    wait_frame_start(cut + 1, 1000, "the frame start after a cut frame still waits after the last request of rd0");
    wait_stream_sent();
    follow(4'b1110, -1, 20);
    request = queue_request(0, 0, 2, 2, 1);
    request.frame_low = cut + 1;
    request.frame_high = cut + 1;
    wait_quiet();
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 32'hB, 32'hF);
    ahb_write(REG_IRQ_STATUS, 32'hF);

    // beats while ENABLE is clear are dropped without a flag and open no frame, so the
    // next tuser beat starts a frame wherever it falls and waits for no last request
    ahb_write(REG_CTRL, 32'h10);
    cycles(2 * CONFIG_SETTLE);
    next = frames.size();
    push_lines(8, 3, 1);
    stream_queue[5].last = 1;
    stream_queue[7].last = 0;
    stream_queue[11].user = 1;
    push_beat(rng.word(), 0, 0);
    wait_stream_sent();
    request = queue_request(1, 0, 3, 1);
    request.frame_low = next;
    request.frame_high = next;
    request.error_frame_low = next;
    cycles(EVENT_DELAY);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hF);
    check_status(32'h01, 32'h1B);
    ahb_write(REG_CTRL, 32'h11);
    cycles(2 * CONFIG_SETTLE);
    for (int k = 0; k < 3; k++)
      push_beat(rng.word(), 0, k == 2);
    push_lines(8, 24, 1);
    wait_frame_start(next, 500, "a tuser beat after a frame start with ENABLE clear was held");
    follow(4'b1100, -1, 20);
    wait_stream_sent();
    wait_quiet();
    if (!request.done)
      fail("a request sent while ENABLE was clear was not answered in the next frame");
    cycles(EVENT_DELAY);
    if (frames.size() != next + 1 || !frames[next].complete())
      fail("bench: the frame after ENABLE was set again is not modelled as complete");
    check_counters();
    check_status(32'h0F, 32'h1F);
  endtask

  // top

  initial begin
    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    s_axis_tdata = 0;
    s_axis_tvalid = 0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    req_valid = 0;
    req_last = 0;
    rsp_ready = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;
    hready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    failures = 0;
    cycle = 0;
    watchdog_cycles = 0;
    ahb_judge = 0;
    ahb_reset_run = 0;
    data_phase = 0;
    ahb_rdata = 0;
    ahb_busy = 0;
    irq_quiet = 0;
    irq_high_edges = 0;
    frame_open = 0;
    frame_current = -1;
    frame_floor = 0;
    frame_certain = -1;
    frames_done = 0;
    beats_taken = 0;
    stream_gap = 0;
    stream_gap_max = 0;
    gap_left = 0;
    stream_period = 0;
    stream_tick = 0;
    stream_made = 0;
    stream_hold = 0;
    stream_flush = 0;
    stream_fired = 0;
    count_throttle = 0;
    throttle_cycles = 0;
    longest_throttle = 0;
    throttle_run = 0;
    request_fired = 0;
    port_flush = 0;
    rows_seen = 0;
    phase_stagger = 0;
    phase_from = -1;
    for (int y = 0; y < 4096; y++)
      line_written_cycle[y] = -1;
    release_pending = 0;
    release_ports = 0;
    core_judge = 0;
    status_dropped = 0;
    core_reset_edges = 0;
    core_release_edges = -1;
    tready_back = 0;
    req_ready_back = 0;
    measure_latency = 0;
    isolated_missed = 0;
    first_data_worst = 0;
    window_worst = 0;
    measuring = 0;
    grant_min_of_8 = 8;
    input_first = -1;
    input_last = -1;
    input_beats = 0;
    input_held = 0;
    polling = 0;
    irq_pending = 0;
    irq_pending_status = 0;
    ready_seen = 0;
    frame_started = 0;
    applied_enable = 0;
    status_init();
    registers_reset();
    send_config();
    for (int b = 0; b < 4; b++) begin
      irq_possible[b] = -1;
      irq_certain[b] = -1;
      irq_last_event[b] = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      req_octave[p] = 0;
      req_col[p] = 0;
      req_row[p] = 0;
      port_mode[p] = PORT_IDLE;
      ready_mode[p] = READY_ALWAYS;
      offered[p] = null;
      port_floor[p] = 0;
      follow_octave[p] = -1;
      follow_lag[p] = 0;
      follow_idle[p] = 0;
      stall_left[p] = 0;
      sweep_index[p] = 0;
      phase_row[p] = -1;
      rows_taken[p] = 0;
      busy_cycles[p] = 0;
      good_rows[p] = 0;
      bank_rows[p] = 0;
      error_rows[p] = 0;
      windows_done[p] = 0;
      requests_taken[p] = 0;
      rsp_waiting[p] = 0;
      rsp_held_data[p] = 0;
      rsp_held_last[p] = 0;
      rsp_held_error[p] = 0;
      window_stalled[p] = 0;
      measure_start[p] = -1;
      measured_cycles[p] = 0;
      measured_rows[p] = 0;
      grant_history[p] = 0;
      history_fill[p] = 0;
    end

    clk_period = 0.909;
    hclk_period = 2.5;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.909;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(longint'(seed));

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #0.37;
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none

    repeat (4)
      @(negedge hclk);
    hresetn = 1;
    ahb_idle();
    repeat (2)
      @(negedge hclk);

    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);
    case (test)
      "workload": begin
        watchdog_cycles = 60000;
        test_workload();
      end
      "latency": begin
        watchdog_cycles = 60000;
        test_latency();
      end
      "reset_core": begin
        watchdog_cycles = 40000;
        test_reset_core();
      end
      "reset_ahb": begin
        watchdog_cycles = 40000;
        test_reset_ahb();
      end
      "frames": begin
        watchdog_cycles = 40000;
        test_frames();
      end
      "tall": begin
        watchdog_cycles = 60000;
        test_tall();
      end
      "width": begin
        watchdog_cycles = 60000;
        test_width();
      end
      "backpressure": begin
        watchdog_cycles = 80000;
        test_backpressure();
      end
      "queue_full": begin
        watchdog_cycles = 40000;
        test_queue_full();
      end
      "ahb": begin
        watchdog_cycles = 500000;
        test_ahb();
      end
      "lag": begin
        watchdog_cycles = 60000;
        test_lag();
      end
      "framing": begin
        watchdog_cycles = 40000;
        test_framing();
      end
      "grant_sweep": begin
        watchdog_cycles = 60000;
        test_grant_sweep();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase
    finish_test();
  end

endmodule
