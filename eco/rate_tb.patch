diff --git a/tb/haast_lsu_tb.sv b/tb/haast_lsu_tb.sv
index 286f178..a932598 100644
--- a/tb/haast_lsu_tb.sv
+++ b/tb/haast_lsu_tb.sv
@@ -2054,6 +2054,127 @@ module haast_lsu_tb;
     finish_test();
   endtask
 
+  // ----------------------------------------------------------------------
+  // Test: stream of narrow stores
+  // ----------------------------------------------------------------------
+
+  localparam bit [30:0] TAG_RATE      = 31'h0016_0000;
+  localparam int        RATE_LINES    = 48;
+  localparam int        RATE_STORES   = 3000;
+  localparam int        RATE_DISTANCE = 12;
+  localparam int        RATE_NARROW   = 900;
+  localparam int        RATE_COLUMNS  = NUM_UNITS > 6 ? 790 : 888;
+
+  // Immediate stores of 1, 2 or 4 bytes to random bank columns of 48 warm
+  // lines, offered one a cycle. Each keeps off the doublewords of the twelve
+  // stores before it, so only the drain and the bank reads limit the rate.
+  task automatic store_rate_stream(bit [3:0] columns, int limit);
+    bit [37:0] lines [$];
+    lsu_op     ops [$];
+    lsu_op     op;
+    bit [37:0] line;
+    bit [40:0] doubleword;
+    bit [63:0] ea;
+    bit        repeated;
+    longint    start;
+    longint    first;
+    longint    last;
+    longint    rate;
+    longint    bound;
+    int        idle;
+    int        misses;
+    int        column;
+    int        size;
+    int        choices [$];
+
+    for (int c = 0; c < 4; c++)
+      if (columns[c])
+        choices.push_back(c);
+    if (cycle_limit < cycle + 20000)
+      cycle_limit = cycle + 20000;
+    miss_ready_pct  = 100;
+    evict_ready_pct = 100;
+    fill_gap_max    = 0;
+    for (int s = 0; s < RATE_LINES; s++)
+      lines.push_back(line_of(TAG_RATE, s));
+    foreach (lines[i])
+      if (find_way(lines[i]) < 0)
+        warm_line(lines[i]);
+    wait_quiet(16);
+
+    // stores, the column drawn before the doubleword
+    for (int i = 0; i < RATE_STORES; i++) begin
+      column = choices[rng.below(choices.size())];
+      size   = rng.below(3);
+      do begin
+        line       = lines[rng.below(RATE_LINES)];
+        doubleword = {line, 1'(rng.below(2)), 2'(column)};
+        repeated   = 0;
+        for (int j = 1; j <= RATE_DISTANCE && j <= i; j++)
+          if (ops[i-j].first_doubleword() == doubleword)
+            repeated = 1;
+      end while (repeated);
+      ea = {20'd0, doubleword, 3'((rng.below(8) >> size) << size)};
+      op = make_op(1, size, ea);
+      op.indexed = 0;
+      op.reverse = 0;
+      op.update  = 0;
+      op.aim(ea);
+      ops.push_back(op);
+    end
+
+    misses = count_misses;
+    start  = cycle + 4;
+    foreach (ops[i]) begin
+      ops[i].not_before = start;
+      issue_queue.push_back(ops[i]);
+    end
+
+    // issue must offer a store in every cycle up to the last acceptance
+    idle = 0;
+    while (ops[RATE_STORES-1].unit < 0) begin
+      @(posedge clk);
+      if (cycle >= start && offered_op == null)
+        idle++;
+    end
+    wait_ops(ops);
+    if (idle > 0)
+      fail($sformatf("store rate: no store offered in %0d cycles of the stream", idle));
+    if (count_misses != misses)
+      fail($sformatf("store rate: %0d miss requests from stores to warm lines", count_misses - misses));
+
+    // rate from the first acceptance to the last, both included
+    first = ops[0].accept_cycle;
+    last  = first;
+    foreach (ops[i])
+      if (ops[i].accept_cycle > last)
+        last = ops[i].accept_cycle;
+    rate  = (longint'(RATE_STORES) * 1000) / (last - first + 1);
+    bound = (975 * NUM_UNITS) / 6;
+    if (bound > limit)
+      bound = limit;
+    $display("BENCH %s: columns %b, %0d stores in %0d cycles, %0d per 1000 cycles, bound %0d",
+             test_name, columns, RATE_STORES, last - first + 1, rate, bound);
+    if (rate < bound)
+      fail($sformatf("store rate: %0d stores per 1000 cycles to columns %b with %0d units, bound %0d",
+                     rate, columns, NUM_UNITS, bound));
+  endtask
+
+  // All four columns first, then each set of three. Only a stream that
+  // leaves a column out is slowed by a missing hold of a single column.
+  // Seven and eight units run the three-column streams slower, so their
+  // bound is lower.
+  task automatic store_rate_streams();
+    store_rate_stream(4'b1111, RATE_NARROW);
+    for (int c = 0; c < 4; c++)
+      store_rate_stream(4'b1111 & ~(4'b0001 << c), RATE_COLUMNS);
+  endtask
+
+  task automatic test_store_rate();
+    store_rate_streams();
+    finish_test();
+  endtask
+
   // ----------------------------------------------------------------------
   // Test: load latency and every access form
   // ----------------------------------------------------------------------
@@ -2807,6 +2928,7 @@ module haast_lsu_tb;
     test_dirty_bits();
     test_reset_dirty();
     test_drain_wait();
+    store_rate_streams();
     finish_test();
   endtask
 
@@ -4705,6 +4827,7 @@ module haast_lsu_tb;
         test_drain_wait();
         finish_test();
       end
+      "store_rate":     test_store_rate();
       "errors":         test_errors();
       "reset_core":     test_reset_core();
       "reset_apb":      test_reset_apb();
