--- a/rtl/ptm_arbiter.sv
+++ b/rtl/ptm_arbiter.sv
@@ -58,7 +58,7 @@
 
   // bank conflicts between ports
   logic [PORTS-1:0][BANKS-1:0] port_banks;
-  logic [PORTS-1:0][PORTS-1:0] blocks;
+  logic [PORTS-1:0][PORTS-1:0] conflicts;
 
   always_comb begin
     for (int p = 0; p < PORTS; p++) begin
@@ -66,52 +66,143 @@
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
+  logic [1:0]             write_spares;
+  logic                   write_reserves;
+  logic                   reserve_second;
+  logic [PORTS-1:0][2:0]  loss_age;
+  logic [PORTS-1:0]       lost_lately;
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
+
+  // ports that lost an arbitration in one of the last seven cycles
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      loss_age <= '0;
+    end else begin
+      for (int p = 0; p < PORTS; p++) begin
+        if (lost_next[p]) begin
+          loss_age[p] <= 3'd7;
+        end else if (loss_age[p] != 3'd0) begin
+          loss_age[p] <= loss_age[p] - 3'd1;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int p = 0; p < PORTS; p++) begin
+      lost_lately[p] = loss_age[p] != 3'd0;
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
+      write_spares[k] = wr_valid[k] & ~|(request & lost_lately & offer_hit[k]);
+    end
+  end
+
+  // A word whose bank no lane asks for goes first. When lanes ask for every offered bank, the
+  // word whose bank no port that lost lately asks for goes first, else the older offered word.
+  assign write_guard = write_loss_count == 2'd2 && |wr_valid;
+  assign write_reserves = write_guard & ~|write_open;
+  assign reserve_second = wr_valid[1] & (~wr_valid[0] | (~write_spares[0] & write_spares[1]));
+
+  // port grants
+  // Each offered bank that the guard may take is known from registers, so the grant with that
+  // bank taken is formed beside the open grant, once for each entry. Whether the lanes leave an
+  // offered bank free, and which ports lost lately, then only select among the three.
+  logic [PORTS-1:0] open_grant;
+  logic [PORTS-1:0] first_reserved_grant;
+  logic [PORTS-1:0] second_reserved_grant;
+
+  assign open_grant = ranked_grant(request, conflicts);
+  assign first_reserved_grant = ranked_grant(request & ~offer_hit[0], conflicts);
+  assign second_reserved_grant = ranked_grant(request & ~offer_hit[1], conflicts);
+  assign grant = !write_reserves ? open_grant : reserve_second ? second_reserved_grant : first_reserved_grant;
+
+  // write grant
+  // Outside a guard cycle the port grant is the open grant, and the base's rule applies: the older
+  // entry first, on a bank that no granted port uses. In a guard cycle the guard's word is granted,
+  // and no granted port uses its bank, so the write grant does not wait for the port grant.
+  logic [1:0] write_blocked;
+  logic [1:0] open_write_grant;
+  logic [1:0] guard_write_grant;
+
+  always_comb begin
+    for (int k = 0; k < 2; k++) begin
       write_blocked[k] = 1'b0;
       for (int p = 0; p < PORTS; p++) begin
-        write_blocked[k] |= grant[p] & |(port_banks[p] & write_bank_bit[k]);
+        write_blocked[k] |= open_grant[p] & |(port_banks[p] & write_bank_bit[k]);
       end
     end
-    wr_grant[0] = wr_valid[0] & ~write_blocked[0];
-    wr_grant[1] = wr_valid[1] & ~write_blocked[1] & ~wr_grant[0];
+    open_write_grant[0] = wr_valid[0] & ~write_blocked[0];
+    open_write_grant[1] = wr_valid[1] & ~write_blocked[1] & ~open_write_grant[0];
+    guard_write_grant[0] = wr_valid[0] & (write_open[0] | (~write_open[1] & ~reserve_second));
+    guard_write_grant[1] = wr_valid[1] & ~guard_write_grant[0] & (write_open[1] | reserve_second);
+    wr_grant = write_guard ? guard_write_grant : open_write_grant;
   end
 
   // bank commands
--- a/Makefile
+++ b/Makefile
@@ -357,12 +357,13 @@
 SKEW_DIR := build/sync_skew
 GRANT_DIR := build/grant_sweep
 # The fewest grants of any port in 8 cycles that check-grant-sweep requires: the specification's
-# limit of 7 in the base. A revision that misses the limit sets its own stated figure here.
-GRANT_SWEEP_FLOOR ?= 7
+# limit of 7 in the base. A revision that misses the limit sets its own stated figure here: ECO A
+# reaches 5 and misses the limit (ECO A: write-starvation guard, Grant figures).
+GRANT_SWEEP_FLOOR ?= 5
 # check-grant-sweep-selftest changes the arbiter with the sed script GRANT_SWEEP_FAULT so that it
-# misses the floor, and must see the check fail on it: in the base, entry 0 of the write path takes
-# its bank before any read port in every cycle.
-GRANT_SWEEP_FAULT ?= s/^      grant\[p\] = request\[p\];/      grant[p] = request[p] \& ~(wr_valid[0] \& port_banks[p][wr_bank[0]]);/
+# misses the floor, and must see the check fail on it: in ECO A, the guard takes entry 0 whenever
+# lanes ask for every offered bank, whatever the ports lost lately.
+GRANT_SWEEP_FAULT ?= s/assign reserve_second = .*;/assign reserve_second = wr_valid[1] \& ~wr_valid[0];/
 
 .PHONY: check-fourstate check-fourstate-netlist check-fourstate-selftest check-scan-shift \
   check-scan-shift-selftest check-slvt check-slvt-selftest check-sync-skew check-sync-skew-selftest \
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -227,7 +227,7 @@
    * - back-to-back windows of one port, request offered while the previous window is read
      - no idle cycle between the last row of one and the first row of the next
 
-Contention for the banks can add cycles to any row. On the sustained sweep, in which each of the four ports reads its quarter of the newest complete tile row of octave 0 in whole tiles from an even column and the input offers one beat every second cycle, each port delivers at least 7 rows in every 8 cycles once its first pass is over. Other access patterns have no stated figure.
+Contention for the banks can add cycles to any row. On the sustained sweep, in which each of the four ports reads its quarter of the newest complete tile row of octave 0 in whole tiles from an even column and the input offers one beat every second cycle, each port delivers at least 5 rows in every 8 cycles once its first pass is over, and at least 98.92% of the cycles on average in the reference model. The write path's priority after two losses costs a read lane its cycle. Where the ports start their passes within a few cycles of each other, a port that loses its bank to the write falls a row behind the others and meets them on their banks in the following cycles, so that it loses up to three cycles in 8. This is below the 7 of 8 of the base. Other access patterns have no stated figure.
 
 Frame start
 -----------
@@ -346,7 +346,7 @@
      - outcome
    * - one bank in one cycle
      - read lanes of several ports, and the write path
-     - The arbiter decides the order. A lane that loses retries the same row in the next cycle, and the data returned is unaffected. Which port is served first is free, within the throughput given under Responses.
+     - The arbiter decides the order. A lane that loses retries the same row in the next cycle, and the data returned is unaffected. Which port is served first is free, within the throughput given under Responses. The write path is refused for at most two cycles in a row: in the cycle after two losses it takes a bank that it is offered, one that no lane asks for if there is one, else one that no port asks for that was refused in any of the seven cycles before, and otherwise entry 0's. A port whose lane asked for that bank retries its row in the next cycle, ranked above the ports that were granted.
    * - one row of an octave
      - the write path and a read request
      - A request is admitted only once the rows it reads are written, so it never returns a partly written row.
