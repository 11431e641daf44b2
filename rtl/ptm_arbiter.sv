module ptm_arbiter
  import ptm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,

  input  logic [PORTS-1:0]                      request,
  input  logic [PORTS-1:0][1:0][BANKS-1:0]      lane_banks,
  input  logic [PORTS-1:0][1:0][ADDR_BITS-1:0]  lane_address_even,
  input  logic [PORTS-1:0][1:0][ADDR_BITS-1:0]  lane_address_odd,
  output logic [PORTS-1:0]                      grant,

  input  logic [1:0]                            wr_valid,
  input  logic [1:0][3:0]                       wr_bank,
  input  logic [1:0][ADDR_BITS-1:0]             wr_addr,
  input  logic [1:0][WORD_BITS-1:0]             wr_data,
  output logic [1:0]                            wr_grant,

  output logic [BANKS-1:0]                      bank_enable,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANKS-1:0][ADDR_BITS-1:0]       bank_address,
  output logic [BANKS-1:0][2:0]                 bank_lane,
  output logic [WORD_BITS-1:0]                  write_data
);

  // above[q][p] is set when port q ranks above port p in this cycle
  logic [PORTS-1:0][PORTS-1:0] above;
  logic [PORTS-1:0][PORTS-1:0] above_next;
  logic [PORTS-1:0]            lost_next;
  logic [1:0]                  pointer;
  logic [1:0]                  pointer_next;

  assign lost_next = request & ~grant;
  assign pointer_next = pointer + 2'd1;

  // priority order: last cycle's losers above its winners, then a pointer that rotates every cycle
  always_comb begin : priority_order
    logic [1:0] distance_q;
    logic [1:0] distance_p;
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        distance_q = 2'(q) - pointer_next;
        distance_p = 2'(p) - pointer_next;
        above_next[q][p] = (q != p) && ((lost_next[q] && !lost_next[p]) || (lost_next[q] == lost_next[p] && distance_q < distance_p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pointer <= '0;
      above <= '0;
    end else begin
      pointer <= pointer_next;
      above <= above_next;
    end
  end

  // bank conflicts between ports
  logic [PORTS-1:0][BANKS-1:0] port_banks;
  logic [PORTS-1:0][PORTS-1:0] blocks;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_banks[p] = lane_banks[p][WINDOW_LANE] | lane_banks[p][PARENT_LANE];
    end
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        blocks[q][p] = above[q][p] & request[q] & |(port_banks[q] & port_banks[p]);
      end
    end
  end

  // port grants
  // A port is granted when no granted port above it shares a bank. With four ranks three
  // passes settle the order: each pass is exact for one more rank, and no loop is formed.
  logic [PORTS-1:0] first_pass;
  logic [PORTS-1:0] second_pass;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      first_pass[p] = request[p];
      for (int q = 0; q < PORTS; q++) begin
        first_pass[p] &= ~blocks[q][p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      second_pass[p] = request[p];
      for (int q = 0; q < PORTS; q++) begin
        second_pass[p] &= ~(blocks[q][p] & first_pass[q]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = request[p];
      for (int q = 0; q < PORTS; q++) begin
        grant[p] &= ~(blocks[q][p] & second_pass[q]);
      end
    end
  end

  // write grant: the older entry first, on a bank that no granted port uses
  logic [1:0]             write_blocked;
  logic [1:0][BANKS-1:0]  write_bank_bit;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      write_bank_bit[k] = BANKS'(1) << wr_bank[k];
      write_blocked[k] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        write_blocked[k] |= grant[p] & |(port_banks[p] & write_bank_bit[k]);
      end
    end
    wr_grant[0] = wr_valid[0] & ~write_blocked[0];
    wr_grant[1] = wr_valid[1] & ~write_blocked[1] & ~wr_grant[0];
  end

  // bank commands
  // The two lanes of a port never share a bank, so each port's address for a bank is chosen
  // before the grant, which then only selects among the ports.
  logic [PORTS-1:0][BANKS-1:0][ADDR_BITS-1:0] port_address;
  logic [PORTS-1:0][BANKS-1:0]                port_parent;
  logic [BANKS-1:0]                           enable_next;
  logic [BANKS-1:0]                           write_next;
  logic [BANKS-1:0][ADDR_BITS-1:0]            address_next;
  logic [BANKS-1:0][2:0]                      lane_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        port_parent[p][b] = lane_banks[p][PARENT_LANE][b];
        if (b < BANKS / 2) begin
          port_address[p][b] = port_parent[p][b] ? lane_address_even[p][PARENT_LANE] : lane_address_even[p][WINDOW_LANE];
        end else begin
          port_address[p][b] = port_parent[p][b] ? lane_address_odd[p][PARENT_LANE] : lane_address_odd[p][WINDOW_LANE];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      enable_next[b] = 1'b0;
      write_next[b] = 1'b0;
      address_next[b] = '0;
      lane_next[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p] && port_banks[p][b]) begin
          enable_next[b] = 1'b1;
          address_next[b] |= port_address[p][b];
          lane_next[b] |= {2'(p), port_parent[p][b]};
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (wr_grant[k] && write_bank_bit[k][b]) begin
          enable_next[b] = 1'b1;
          write_next[b] = 1'b1;
          address_next[b] |= wr_addr[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address_next;
    bank_lane <= lane_next;
    write_data <= wr_grant[0] ? wr_data[0] : wr_data[1];
  end

endmodule
