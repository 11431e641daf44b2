--- a/rtl/ptm_arbiter.sv
+++ b/rtl/ptm_arbiter.sv
@@ -58,7 +58,7 @@
 
   // bank conflicts between ports
   logic [PORTS-1:0][BANKS-1:0] port_banks;
-  logic [PORTS-1:0][PORTS-1:0] blocks;
+  logic [PORTS-1:0][PORTS-1:0] conflicts;
 
   always_comb begin
     for (int p = 0; p < PORTS; p++) begin
@@ -66,51 +66,110 @@
     end
     for (int q = 0; q < PORTS; q++) begin
       for (int p = 0; p < PORTS; p++) begin
-        blocks[q][p] = above[q][p] & request[q] & |(port_banks[q] & port_banks[p]);
+        conflicts[q][p] = above[q][p] & |(port_banks[q] & port_banks[p]);
       end
     end
   end
 
-  // port grants
   // A port is granted when no granted port above it shares a bank. With four ranks three
   // passes settle the order: each pass is exact for one more rank, and no loop is formed.
-  logic [PORTS-1:0] first_pass;
-  logic [PORTS-1:0] second_pass;
-
-  always_comb begin
+  function automatic logic [PORTS-1:0] ranked_grant(input logic [PORTS-1:0] asking, input logic [PORTS-1:0][PORTS-1:0] conflict);
+    logic [PORTS-1:0][PORTS-1:0] blocks;
+    logic [PORTS-1:0]            first_pass;
+    logic [PORTS-1:0]            second_pass;
+    logic [PORTS-1:0]            granted;
+    for (int q = 0; q < PORTS; q++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        blocks[q][p] = conflict[q][p] & asking[q];
+      end
+    end
     for (int p = 0; p < PORTS; p++) begin
-      first_pass[p] = request[p];
+      first_pass[p] = asking[p];
       for (int q = 0; q < PORTS; q++) begin
         first_pass[p] &= ~blocks[q][p];
       end
     end
     for (int p = 0; p < PORTS; p++) begin
-      second_pass[p] = request[p];
+      second_pass[p] = asking[p];
       for (int q = 0; q < PORTS; q++) begin
         second_pass[p] &= ~(blocks[q][p] & first_pass[q]);
       end
     end
     for (int p = 0; p < PORTS; p++) begin
-      grant[p] = request[p];
+      granted[p] = asking[p];
       for (int q = 0; q < PORTS; q++) begin
-        grant[p] &= ~(blocks[q][p] & second_pass[q]);
+        granted[p] &= ~(blocks[q][p] & second_pass[q]);
       end
     end
-  end
+    return granted;
+  endfunction
 
-  // write grant: the older entry first, on a bank that no granted port uses
-  logic [1:0]             write_blocked;
+  // write-starvation guard
+  logic [1:0]             write_loss_count;
+  logic                   write_guard;
   logic [1:0][BANKS-1:0]  write_bank_bit;
+  logic [1:0][PORTS-1:0]  offer_hit;
+  logic [BANKS-1:0]       asked_banks;
+  logic [1:0]             write_open;
+  logic [PORTS-1:0]       reserved_hit;
+  logic                   write_reserves;
+  logic                   write_skips_oldest;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      write_loss_count <= '0;
+    end else if (|wr_valid && !(|wr_grant)) begin
+      write_loss_count <= write_loss_count == 2'd2 ? 2'd2 : write_loss_count + 2'd1;
+    end else begin
+      write_loss_count <= '0;
+    end
+  end
 
+  // offered banks against the lanes
   always_comb begin
+    asked_banks = '0;
+    for (int p = 0; p < PORTS; p++) begin
+      asked_banks |= request[p] ? port_banks[p] : '0;
+    end
     for (int k = 0; k < 2; k++) begin
       write_bank_bit[k] = BANKS'(1) << wr_bank[k];
+      write_open[k] = wr_valid[k] & ~|(asked_banks & write_bank_bit[k]);
+      for (int p = 0; p < PORTS; p++) begin
+        offer_hit[k][p] = |(port_banks[p] & write_bank_bit[k]);
+      end
+    end
+  end
+
+  // a word whose bank no lane asks for goes first, else the older offered word
+  assign write_guard = write_loss_count == 2'd2 && |wr_valid;
+  assign write_reserves = write_guard & ~|write_open;
+  assign write_skips_oldest = write_guard & ~write_open[0] & write_open[1];
+  assign reserved_hit = request & (wr_valid[0] ? offer_hit[0] : offer_hit[1]);
+
+  // port grants
+  // The bank that the guard falls back on is known from registers, so the grant with that bank
+  // taken is formed beside the open grant. Whether the lanes leave an offered bank free then
+  // only selects between the two.
+  logic [PORTS-1:0] open_grant;
+  logic [PORTS-1:0] reserved_grant;
+
+  assign open_grant = ranked_grant(request, conflicts);
+  assign reserved_grant = ranked_grant(request & ~reserved_hit, conflicts);
+  assign grant = write_reserves ? reserved_grant : open_grant;
+
+  // write grant: the older entry first, on a bank that no granted port uses
+  // In a guard cycle no granted port uses the bank of the guard's word, so the base's choice gives
+  // that word once entry 0 is set aside for an entry 1 that no lane asks for.
+  logic [1:0] write_blocked;
+
+  always_comb begin
+    for (int k = 0; k < 2; k++) begin
       write_blocked[k] = 1'b0;
       for (int p = 0; p < PORTS; p++) begin
         write_blocked[k] |= grant[p] & |(port_banks[p] & write_bank_bit[k]);
       end
     end
-    wr_grant[0] = wr_valid[0] & ~write_blocked[0];
+    wr_grant[0] = wr_valid[0] & ~write_blocked[0] & ~write_skips_oldest;
     wr_grant[1] = wr_valid[1] & ~write_blocked[1] & ~wr_grant[0];
   end
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -227,7 +227,7 @@
    * - back-to-back windows of one port, request offered while the previous window is read
      - no idle cycle between the last row of one and the first row of the next
 
-Contention for the banks can add cycles to any row. On the sustained sweep, in which each of the four ports reads its quarter of the newest complete tile row of octave 0 in whole tiles from an even column and the input offers one beat every second cycle, each port delivers at least 7 rows in every 8 cycles once its first pass is over. Other access patterns have no stated figure.
+Contention for the banks can add cycles to any row. On the sustained sweep, in which each of the four ports reads its quarter of the newest complete tile row of octave 0 in whole tiles from an even column and the input offers one beat every second cycle, each port delivers at least 4 rows in every 8 cycles once its first pass is over, and at least 98.91% of the cycles on average in the reference model. The write path's priority after two losses costs a read lane its cycle, and where the ports start new passes together after a change of tile row, the port that loses its bank to the write loses again to another port and to the next forced write. This is below the 7 of 8 of the base. Other access patterns have no stated figure.
 
 Frame start
 -----------
@@ -346,7 +346,7 @@
      - outcome
    * - one bank in one cycle
      - read lanes of several ports, and the write path
-     - The arbiter decides the order. A lane that loses retries the same row in the next cycle, and the data returned is unaffected. Which port is served first is free, within the throughput given under Responses.
+     - The arbiter decides the order. A lane that loses retries the same row in the next cycle, and the data returned is unaffected. Which port is served first is free, within the throughput given under Responses. The write path is refused for at most two cycles in a row: in the cycle after two losses it takes a bank that it is offered, one that no lane asks for if there is one and otherwise entry 0's, and a port whose lane asked for that bank retries its row in the next cycle, ranked above the ports that were granted.
    * - one row of an octave
      - the write path and a read request
      - A request is admitted only once the rows it reads are written, so it never returns a partly written row.
