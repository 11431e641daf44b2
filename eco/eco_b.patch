--- a/rtl/ptm_agu.sv
+++ b/rtl/ptm_agu.sv
@@ -271,6 +271,8 @@
   logic [3:0][COL_BITS-1:0]              key_col;
 
   // words and rows of the requested window
+  logic signed [COL_BITS-1:0] window_col;
+  logic [1:0]   at_edge;
   limit_t       col;
   limit_t       tile_row;
   logic [1:0]   parent_octave;
@@ -284,6 +286,14 @@
   logic         window_reads;
   logic         parent_reads;
 
+  // left-border clamp
+  // The clamp acts on the registered request, not on the port inputs, so that no path from a
+  // request input grows. A window left of the edge starts at x = 0, and so does the parent of
+  // every col below 2.
+  assign window_col = request_col < 0 ? '0 : request_col;
+  assign at_edge[WINDOW_LANE] = request_col < 0;
+  assign at_edge[PARENT_LANE] = request_col < 2;
+
   assign col = LIMIT_BITS'(request_col);
   assign tile_row = LIMIT_BITS'(request_row);
   assign parent_octave = request_octave + 2'd1;
@@ -291,16 +301,20 @@
   assign parent_skip = request_col[1:0] + 2'd2;
 
   // a word is read when the lane has pixels in it, x in [0, width) and y in [0, height)
-  assign left_ok[WINDOW_LANE] = col >= 0 && col < limits.window_left;
-  assign right_ok[WINDOW_LANE] = request_col[0] && col >= -1 && col < limits.window_right;
-  assign left_ok[PARENT_LANE] = has_parent && col >= 2 && col < limits.parent_left;
-  assign right_ok[PARENT_LANE] = has_parent && parent_skip != 2'd0 && col >= -1 && col < limits.parent_right;
+  // These bounds give the clamped outcome but are written on the col as requested, which keeps
+  // the clamp off the admission path.
+  assign left_ok[WINDOW_LANE] = col < limits.window_left;
+  assign right_ok[WINDOW_LANE] = request_col[0] && col >= 0 && col < limits.window_right;
+  assign left_ok[PARENT_LANE] = has_parent && col < limits.parent_left;
+  assign right_ok[PARENT_LANE] = has_parent && parent_skip != 2'd0 && col >= 2 && col < limits.parent_right;
   assign first_row[WINDOW_LANE] = tile_row < limits.window_tiles;
   assign first_row[PARENT_LANE] = tile_row != 0 && tile_row < limits.parent_tiles;
   assign parent_any_row = tile_row == 0 || tile_row < limits.parent_tiles;
   assign window_reads = first_row[WINDOW_LANE] & (left_ok[WINDOW_LANE] | right_ok[WINDOW_LANE]);
   assign parent_reads = parent_any_row & (left_ok[PARENT_LANE] | right_ok[PARENT_LANE]);
 
+  // The key holds clamped cols and is matched against the col as requested. The two differ only
+  // below zero, where a window starts on a word boundary and takes nothing from the halo.
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       step_match[k] = key_valid && key_octave == request_octave && key_row == request_row && request_col == key_col[k];
@@ -314,6 +328,7 @@
     logic [2:0] skip [2];
     logic [3:0] steps [2];
     logic [6:0] word;
+    logic       left_odd;
     logic [5:0] pair_odd;
     logic [5:0] pair_even;
     logic [1:0] octave;
@@ -321,14 +336,14 @@
 
     requested = '0;
     requested.octave = request_octave;
-    requested.col = request_col;
+    requested.col = window_col;
     requested.row = request_row;
     left[WINDOW_LANE] = position_t'(request_col) <<< 2;
     left[PARENT_LANE] = (position_t'(request_col) <<< 1) - position_t'(4);
-    skip[WINDOW_LANE] = {request_col[0], 2'b00};
+    skip[WINDOW_LANE] = {window_col[0], 2'b00};
     skip[PARENT_LANE] = {parent_skip, 1'b0};
     steps[WINDOW_LANE] = halo_steps(4, skip[WINDOW_LANE]);
-    steps[PARENT_LANE] = halo_steps(2, skip[PARENT_LANE]);
+    steps[PARENT_LANE] = halo_steps(2, skip[PARENT_LANE]) & ~{4{at_edge[PARENT_LANE]}};
 
     requested.lane[WINDOW_LANE].rows = window_lines(request_row, limits.window_height);
     requested.lane[PARENT_LANE].rows = has_parent ? parent_lines(request_row, limits.parent_height) : 8'h00;
@@ -355,10 +370,12 @@
           requested.lane[lane].halo_offset = 3'((lane == WINDOW_LANE ? 4 : 2) * k + HALO_COLS - 8);
         end
       end
-      requested.lane[lane].shift = skip[lane][2:1];
-      requested.lane[lane].left_odd = word[0];
-      requested.lane[lane].word_even = word[0] ? right_ok[lane] : left_ok[lane] & ~requested.lane[lane].halo;
-      requested.lane[lane].word_odd = word[0] ? left_ok[lane] & ~requested.lane[lane].halo : right_ok[lane];
+      // a lane at the edge reads word 0 alone, and its right_ok is clear
+      left_odd = word[0] & ~at_edge[lane];
+      requested.lane[lane].shift = at_edge[lane] ? 2'd0 : skip[lane][2:1];
+      requested.lane[lane].left_odd = left_odd;
+      requested.lane[lane].word_even = left_odd ? right_ok[lane] : left_ok[lane] & ~requested.lane[lane].halo;
+      requested.lane[lane].word_odd = left_odd ? left_ok[lane] & ~requested.lane[lane].halo : right_ok[lane];
 
       pair_odd = word[6:1];
       pair_even = pair_odd + {5'd0, word[0]};
@@ -366,6 +383,14 @@
         requested.lane[lane].address_even[h] = address_of(octave, requested.lane[lane].half[h], pair_even);
         requested.lane[lane].address_odd[h] = address_of(octave, requested.lane[lane].half[h], pair_odd);
       end
+
+      // The address of word 0 is chosen last for a lane at the edge, so that the clamp stays out
+      // of the position and address sums.
+      if (at_edge[lane]) begin
+        for (int h = 0; h < 2; h++) begin
+          requested.lane[lane].address_even[h] = address_of(octave, requested.lane[lane].half[h], 6'd0);
+        end
+      end
     end
   end
 
@@ -570,7 +595,7 @@
       key_octave <= request_octave;
       key_row <= request_row;
       for (int k = 0; k < 4; k++) begin
-        key_col[k] <= request_col + COL_BITS'(k);
+        key_col[k] <= window_col + COL_BITS'(k);
       end
     end
   end
@@ -635,6 +660,12 @@
       control_masked.lane[lane].halo = issue_q.halo[lane];
       control_masked.lane[lane].halo_offset = issue_q.halo_offset[lane];
     end
+
+    // The parent of a col below 2 starts at the edge. Its mask is chosen last, so that the
+    // clamp stays out of the subtraction in front of the comparison.
+    if (issue_q.col < 2) begin
+      control_masked.lane[PARENT_LANE].pixels = span_mask('0, issue_q.width[PARENT_LANE]) & {8{issue_q.in_frame[PARENT_LANE]}};
+    end
   end
 
   always_ff @(posedge clk) begin
--- a/model/ptm_model.py
+++ b/model/ptm_model.py
@@ -70,12 +70,13 @@
     return (4 * row + 12 + i) % 16
 
 
+# a window or parent that would start left of the stripe starts at its edge (ECO B)
 def window_origin(col, row):
-    return 4 * col, 8 * row
+    return max(4 * col, 0), 8 * row
 
 
 def parent_origin(col, row):
-    return 2 * col - 4, 4 * row - 4
+    return max(2 * col - 4, 0), 4 * row - 4
 
 
 # pyramid
@@ -382,8 +383,8 @@
         masks = []
         tiles = []
         for i in range(8):
-            window = self.lane(octave, window_band_row(row, i), x0, y0 + i, previous[0] * 4 if hit else None)
-            parent = self.lane(octave + 1, parent_band_row(row, i), px, py + i, previous[0] * 2 - 4 if hit else None)
+            window = self.lane(octave, window_band_row(row, i), x0, y0 + i, window_origin(*previous)[0] if hit else None)
+            parent = self.lane(octave + 1, parent_band_row(row, i), px, py + i, parent_origin(*previous)[0] if hit else None)
             mask = 0
             for bank in window | parent:
                 mask |= 1 << bank
--- a/tb/ptm_tb_pkg.sv
+++ b/tb/ptm_tb_pkg.sv
@@ -59,6 +59,15 @@
     endfunction
   endclass
 
+  // origins of a window and its parent, clamped to the stripe's left edge
+  function automatic int window_x(int col);
+    return col < 0 ? 0 : 4 * col;
+  endfunction
+
+  function automatic int parent_x(int col);
+    return col < 2 ? 0 : 2 * col - 4;
+  endfunction
+
   // one stored frame: octave 0 as received and octaves 1 to 3 built from it
   class ptm_frame;
     int index;
@@ -162,9 +171,9 @@
     endfunction
 
     function bit window_written(int octave, int col, int row);
-      if (lane_inside(octave, 4 * col) && !rows_written(octave, 8 * row, 8 * row + 7))
+      if (lane_inside(octave, window_x(col)) && !rows_written(octave, 8 * row, 8 * row + 7))
         return 0;
-      if (octave < OCTAVES - 1 && lane_inside(octave + 1, 2 * col - 4)
+      if (octave < OCTAVES - 1 && lane_inside(octave + 1, parent_x(col))
           && !rows_written(octave + 1, 4 * row - 4, 4 * row + 3))
         return 0;
       return 1;
@@ -227,9 +236,9 @@
       logic [127:0] value;
       value = '0;
       for (int k = 0; k < 8; k++) begin
-        value[8*k +: 8] = 8'(pixel(octave, 4 * col + k, 8 * row + i));
+        value[8*k +: 8] = 8'(pixel(octave, window_x(col) + k, 8 * row + i));
         if (octave < OCTAVES - 1)
-          value[64 + 8*k +: 8] = 8'(pixel(octave + 1, 2 * col - 4 + k, 4 * row - 4 + i));
+          value[64 + 8*k +: 8] = 8'(pixel(octave + 1, parent_x(col) + k, 4 * row - 4 + i));
       end
       return value;
     endfunction
--- a/tb/ptm_tb.sv
+++ b/tb/ptm_tb.sv
@@ -1067,13 +1067,13 @@
   function automatic bit row_needs_bank(ptm_frame frame, ptm_request request, int i);
     int x;
     int y;
-    x = 4 * request.col;
+    x = window_x(request.col);
     y = 8 * request.row + i;
     if (x >= 0 && x + 7 < frame.octave_width(request.octave) && y < frame.octave_height(request.octave))
       return 1;
     if (request.octave == OCTAVES - 1)
       return 0;
-    x = 2 * request.col - 4;
+    x = parent_x(request.col);
     y = 4 * request.row - 4 + i;
     return x >= 0 && x + 7 < frame.octave_width(request.octave + 1) && y >= 0
         && y < frame.octave_height(request.octave + 1);
@@ -1953,10 +1953,25 @@
       if (line < 192) begin
         waiting.push_back(queue_request(3, 0, 9, line / 8 + 1));
         waiting.push_back(queue_request(3, 1, -1, line / 16 + 1));
+
+        // Clamped windows read their rows wherever their col lies, so they wait as well. Each
+        // one's rows are complete on a line of their own, so that no two ports are admitted
+        // together and neither stalls.
+        case (line)
+          24:
+            waiting.push_back(queue_request(2, 0, -2, 3));
+          48:
+            waiting.push_back(queue_request(1, 1, -256, 5));
+          96: begin
+            waiting.push_back(queue_request(2, 0, -3, 17));
+            waiting.push_back(queue_request(1, 2, -256, 4));
+          end
+          default: ;
+        endcase
         cycles(100);
         foreach (waiting[k])
           if (waiting[k].rows > 0)
-            fail($sformatf("port 3 %s answered before its rows were sent", waiting[k].name()));
+            fail($sformatf("port %0d %s answered before its rows were sent", waiting[k].port, waiting[k].name()));
       end
     end
 
@@ -1971,6 +1986,7 @@
           fail($sformatf("port %0d: %0d idle cycles between back-to-back windows", p,
                          burst[k].first_cycle - burst[k-1].last_cycle - 1));
     end
+    left_edge();
 
     cycles(EVENT_DELAY);
     check_counters();
@@ -1990,6 +2006,82 @@
     halo_sweeps(60);
   endtask
 
+  // left edge: windows and parents that the clamp moves to x = 0
+
+  task automatic left_edge();
+    ptm_frame frame;
+    int cols [8] = '{-256, -255, -3, -2, -1, 0, 1, 2};
+    int pairs [7][2] = '{'{0, 2}, '{2, 4}, '{0, 1}, '{-1, 1}, '{-3, -2}, '{1, 3}, '{1, 4}};
+    int row;
+    ptm_request request;
+    frame = current_frame();
+
+    // isolated windows at every octave
+    for (int o = 0; o < OCTAVES; o++)
+      for (row = frame.newest_tile(o) - 1; row <= frame.newest_tile(o); row++)
+        foreach (cols[n])
+          if (row >= 0 && frame.window_rows_written(o, row) && !frame.window_retired(o, cols[n], row)) begin
+            request = queue_request(n % PORTS, o, cols[n], row);
+            request.isolated = 1;
+            wait_request(request, 2000);
+            if (!request.done)
+              isolated_missed++;
+          end
+
+    // pairs of windows in turn on one port
+    for (int o = 0; o < OCTAVES - 1; o++)
+      foreach (pairs[n]) begin
+        void'(queue_request(n % PORTS, o, pairs[n][0], frame.newest_tile(o)));
+        request = queue_request(n % PORTS, o, pairs[n][1], frame.newest_tile(o));
+        wait_request(request, 2000);
+      end
+
+    // whole-tile sweeps from the edge
+    for (int o = 0; o < OCTAVES - 1; o++) begin
+      for (int c = 0; c <= 10; c += 2)
+        void'(queue_request(o, o, c, frame.newest_tile(o)));
+      wait_quiet();
+    end
+
+    // The halo holds x = 4 to 7 of rd0's window at col -1, clamped to x = 0, so its window
+    // at col 1 reads word 1 alone. rd1 reads the even bank of that pair in the same cycles,
+    // on the tile row below, and the two ports then share no bank.
+    row = frame.newest_tile(0);
+    if (row % 2 == 0)
+      fail($sformatf("bench: octave 0 tile row %0d is not odd", row));
+    else
+      apart_pairs(0, -1, 1, row, 1, 6, 2, row - 1);
+  endtask
+
+  // Two ports take two octave 0 windows each, starting in the same cycle, on banks that
+  // never meet, so neither port may stall and neither pair may leave an idle cycle.
+  task automatic apart_pairs(int p, int first_p, int second_p, int row_p, int q, int first_q, int second_q, int row_q);
+    ptm_request windows_p [2];
+    ptm_request windows_q [2];
+    logic [31:0] stalls_start [2];
+    logic [31:0] stalls_end [2];
+    cycles(SNAPSHOT_AGE);
+    ahb_read(REG_STALL + 12'(4 * p), stalls_start[0]);
+    ahb_read(REG_STALL + 12'(4 * q), stalls_start[1]);
+    windows_p[0] = queue_request(p, 0, first_p, row_p);
+    windows_q[0] = queue_request(q, 0, first_q, row_q);
+    windows_p[1] = queue_request(p, 0, second_p, row_p);
+    windows_q[1] = queue_request(q, 0, second_q, row_q);
+    wait_quiet();
+    cycles(SNAPSHOT_AGE);
+    if (windows_p[0].handshake != windows_q[0].handshake)
+      fail($sformatf("bench: rd%0d and rd%0d took their first windows in different cycles", p, q));
+    ahb_read(REG_STALL + 12'(4 * p), stalls_end[0]);
+    ahb_read(REG_STALL + 12'(4 * q), stalls_end[1]);
+    if (stalls_end[0] != stalls_start[0] || stalls_end[1] != stalls_start[1])
+      fail($sformatf("STALL_%0d and STALL_%0d rose by %0d and %0d on rd%0d cols %0d then %0d and rd%0d cols %0d then %0d, which share no bank",
+                     p, q, stalls_end[0] - stalls_start[0], stalls_end[1] - stalls_start[1],
+                     p, first_p, second_p, q, first_q, second_q));
+    if (windows_p[1].first_cycle != windows_p[0].last_cycle + 1 || windows_q[1].first_cycle != windows_q[0].last_cycle + 1)
+      fail($sformatf("idle cycles between back-to-back windows on rd%0d cols %0d then %0d and rd%0d cols %0d then %0d",
+                     p, first_p, second_p, q, first_q, second_q));
+  endtask
+
   // reset_core: rst_n alone in mid-traffic
 
   task automatic test_reset_core();
@@ -3089,10 +3181,18 @@
     if (longest_throttle > 200)
       fail($sformatf("stream input held for %0d cycles by reads of the old tile row", longest_throttle));
 
-    // tile row 10 has retired, tile row 11 is still resident
+    // tile row 10 has retired and tile row 11 is still resident, as have octave 1 tile rows 4 and 5
     request = queue_request(0, 0, 6, 10);
     request.must_error = 1;
+    request = queue_request(0, 0, -2, 10);
+    request.must_error = 1;
+    request = queue_request(0, 1, -256, 4);
+    request.must_error = 1;
     void'(queue_request(1, 0, 6, 11));
+    request = queue_request(1, 0, -3, 11);
+    request.no_error = 1;
+    request = queue_request(1, 1, -2, 5);
+    request.no_error = 1;
     wait_quiet(20000, 4'b0011);
     cycles(EVENT_DELAY);
     ahb_expect(REG_IRQ_STATUS, 32'h8, 32'h8);
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -198,7 +198,9 @@
 Read requests
 -------------
 
-A request names octave o, column c (signed) and tile row r. The window covers pixels x = 4c to 4c+7 and y = 8r to 8r+7 of octave o. Its parent is the 8x8 window at octave o+1 with origin x = 2c-4, y = 4r-4, so the window is the decimated bottom-right quarter of its parent. An octave 3 request has no parent and returns zero in bits 127 to 64.
+A request names octave o, column c (signed) and tile row r. The window covers pixels x = xw to xw+7 and y = 8r to 8r+7 of octave o, with xw = max(4c, 0). Its parent is the 8x8 window at octave o+1 with origin x = xp = max(2c-4, 0), y = 4r-4. A window or parent that would begin left of the stripe therefore starts at its left edge: every request with c < 0 reads the window of c = 0, and every request with c < 2 reads the parent of c = 2. Rows are not clamped. For c >= 2 the window is the decimated bottom-right quarter of its parent. An octave 3 request has no parent and returns zero in bits 127 to 64.
+
+A lane clamped to the edge reads word 0 of its rows alone and takes nothing from the halo store. The halo store then holds what a window at x = 0 leaves in it. It changes only which banks a following window claims, never the data that it returns.
 
 The request is taken into the port's request register at its handshake, and ``rdN_req_ready`` is low while that register is full. Once ``rdN_req_valid`` is high, it stays high with the request unchanged until the handshake. In every cycle after the handshake the waiting request is checked against the rows that it reads, in its own octave and in its parent's, leaving out rows that read as zero by the geometry above:
 
@@ -211,7 +213,7 @@
 Responses
 ---------
 
-Each request is answered by eight response rows, in request order for each port. Row i (0 to 7) carries pixels x = 4c+k of row 8r+i of octave o in bits 8k+7 to 8k, and pixels x = 2c-4+k of row 4r-4+i of octave o+1 in bits 64+8k+7 to 64+8k. ``rdN_rsp_last`` is high on row 7, and ``rdN_rsp_error`` on all eight rows of a failed request, whose data is zero.
+Each request is answered by eight response rows, in request order for each port. Row i (0 to 7) carries pixels x = xw+k of row 8r+i of octave o in bits 8k+7 to 8k, and pixels x = xp+k of row 4r-4+i of octave o+1 in bits 64+8k+7 to 64+8k, with xw and xp as under Read requests. ``rdN_rsp_last`` is high on row 7, and ``rdN_rsp_error`` on all eight rows of a failed request, whose data is zero.
 
 ``rdN_rsp_valid`` stays high, with data unchanged, until the row is taken. ``rdN_rsp_ready`` may be low in any cycle for any number of cycles, and no row is lost. The responses of different ports are independent.
 
