diff --git a/tb/haast_lsu_tb.sv b/tb/haast_lsu_tb.sv
index 5a79e46..286f178 100644
--- a/tb/haast_lsu_tb.sv
+++ b/tb/haast_lsu_tb.sv
@@ -302,6 +302,8 @@ module haast_lsu_tb;
   longint      fill_low_cycles   = 0;
   bit          beat1_dirty       = 0;
   bit [255:0]  beat1_data        = 0;
+  longint      beat_cycle [2]    = '{0, 0};
+  bit [255:0]  beat_data  [2]    = '{256'd0, 256'd0};
 
   // configuration and error registers
   bit [NUM_UNITS-1:0] enable_now        = '1;
@@ -1203,6 +1205,8 @@ module haast_lsu_tb;
     bit [37:0] line;
     longint    doubleword;
     line = {way_tag[evict_set_expect][evict_way_expect], evict_set_expect};
+    beat_cycle[evict_next_beat] = cycle;
+    beat_data[evict_next_beat]  = evict_data;
     if (evict_line_expect && way_dirty[evict_set_expect][evict_way_expect])
       for (int i = 0; i < 4; i++) begin
         doubleword = longint'({line, evict_next_beat, 2'(i)});
@@ -2802,6 +2806,7 @@ module haast_lsu_tb;
     test_outstanding();
     test_dirty_bits();
     test_reset_dirty();
+    test_drain_wait();
     finish_test();
   endtask
 
@@ -2811,6 +2816,8 @@ module haast_lsu_tb;
 
   localparam bit [30:0] TAG_GUARD = 31'h000D_0000;
   localparam int        SET_GUARD = 116;
+  localparam bit [30:0] TAG_HELD  = 31'h0015_0000;
+  localparam int        SET_HELD  = 24;
 
   function automatic bit [63:0] guard_load(int column, ref bit picked [longint]);
     bit [63:0] ea;
@@ -2824,6 +2831,129 @@ module haast_lsu_tb;
     return ea;
   endfunction
 
+  function automatic bit take_miss(bit [37:0] line);
+    foreach (miss_pending[i])
+      if (miss_pending[i] == line) begin
+        miss_pending.delete(i);
+        return 1;
+      end
+    return 0;
+  endfunction
+
+  // A byte store to line L is in cycle 3 when the EVICT of L's way is
+  // accepted. The EVICT waits for it in cycle 4, before its entry reaches
+  // L0, so bank-reading probes are not held in the next cycle, while the
+  // EVICT still waits for the entry. A split store from the last doubleword
+  // of L into the next set is in cycle 0 at the acceptance and reaches
+  // cycle 2 in that next cycle. Only its low half lies in the set. Leading
+  // loads move the split through every unit.
+  task automatic guard_split_store();
+    lsu_op              ops [$];
+    lsu_op              store;
+    lsu_op              split;
+    lsu_op              op;
+    fill_command        evict;
+    fill_command        beat1;
+    bit [NUM_UNITS-1:0] placed;
+    bit [30:0]          tag;
+    bit [37:0]          line;
+    bit [63:0]          previous;
+    bit [63:0]          stored;
+    bit [63:0]          ea;
+    longint             start;
+    longint             limit;
+    int                 way;
+    int                 size;
+    int                 doubleword;
+    int                 misses;
+    bit                 missed;
+
+    for (int s = SET_HELD + 2; s <= SET_HELD + 4; s++)
+      warm_line(line_of(TAG_HELD, s));
+
+    placed = 0;
+    for (int lead = 0; lead < NUM_UNITS; lead++) begin
+      tag  = TAG_HELD + 31'(lead + 1);
+      line = line_of(tag, SET_HELD);
+      way  = lead % 4;
+      wait_quiet(14);
+      warm_line_way(line, way);
+      warm_line(line_of(tag, SET_HELD + 1));
+      wait_quiet(14);
+
+      // loads, store in cycle -4, loads, split in cycle -1, EVICT in cycle 0
+      start      = cycle + 4;
+      doubleword = rng.below(7);
+      size       = rng.range(1, 3);
+      store      = make_op(1, 0, address_of(tag, SET_HELD, doubleword, rng.below(8)));
+      split      = make_op(1, size, address_of(tag, SET_HELD, 7, 8 - (1 << size) + rng.range(1, (1 << size) - 1)));
+      previous   = memory_doubleword(longint'({line, 3'd7}));
+      ops.delete();
+      for (int i = 0; i < lead + 3; i++) begin
+        if (i == lead) begin
+          ops.push_back(store);
+        end else begin
+          ea = address_of(TAG_HELD, SET_HELD + 2 + rng.below(3), rng.below(8), 0);
+          ops.push_back(make_op(0, 3, ea));
+        end
+      end
+      ops.push_back(split);
+      foreach (ops[i]) begin
+        op = ops[i];
+        op.indexed    = 0;
+        op.aim(op.ea);
+        op.not_before = start + i;
+        issue_queue.push_back(op);
+      end
+      miss_hold = 1;
+      misses    = misses_for(line);
+      evict     = queue_command(1, line, way, 0, start + lead + 4);
+      wait_command(evict, 200);
+
+      // The split must miss on L after the tag write, and the handler
+      // refills L into the same way.
+      limit  = cycle + 100;
+      missed = 0;
+      while (!missed && !split.done && cycle < limit) begin
+        @(posedge clk);
+        missed = take_miss(line);
+      end
+      beat1 = null;
+      if (missed) begin
+        void'(queue_command(0, line, way, 0, cycle + 1));
+        beat1 = queue_command(0, line, way, 1, cycle + 1);
+        wait_command(beat1, 200);
+      end
+      wait_ops(ops);
+      miss_hold = 0;
+      placed[split.unit] = 1;
+
+      // plan
+      if (store.accept_cycle != evict.accept_cycle - 4 || split.accept_cycle != evict.accept_cycle - 1 ||
+          split.last_go() != split.accept_cycle + 1)
+        fail($sformatf("split guard: store accepted in cycle %0d, split in %0d with its go in %0d, EVICT in %0d",
+                       store.accept_cycle, split.accept_cycle, split.last_go(), evict.accept_cycle));
+
+      // outcome
+      if (misses_for(line) != misses + 1 || beat1 == null || split.done_cycle <= beat1.accept_cycle)
+        fail($sformatf("split guard: %s with cycle 2 in the wait of the EVICT of set %0d way %0d made %0d miss requests and was done in cycle %0d, EVICT done in %0d",
+                       split.describe(), SET_HELD, way, misses_for(line) - misses, split.done_cycle, evict.done_cycle));
+      stored = beat_data[1][192 +: 64];
+      if (stored != previous)
+        fail($sformatf("split guard: evict doubleword 7 is %h, expected %h without %s",
+                       stored, previous, split.describe()));
+      stored = beat_data[doubleword / 4][64 * (doubleword % 4) +: 64];
+      if (!holds_byte(store, stored))
+        fail($sformatf("split guard: evict doubleword %0d is %h, store %s of %h",
+                       doubleword, stored, store.describe(), store.rs_value[7:0]));
+
+      run_alone(make_op(0, 3, address_of(tag, SET_HELD, 7, 0)));
+      run_alone(make_op(0, 3, address_of(tag, SET_HELD + 1, 0, 0)));
+    end
+    if (placed != ALL_UNITS)
+      fail($sformatf("split guard: splits reached only units %b", placed));
+  endtask
+
   // A store leaves an entry in L0 for one way of the set, and loads on its
   // bank column keep it there while the EVICT of that way is accepted. A
   // second store to the set then arrives in a different unit each time, in
@@ -2841,6 +2971,8 @@ module haast_lsu_tb;
     int                 doubleword;
     int                 size;
 
+    guard_split_store();
+
     for (int s = SET_GUARD - 1; s <= SET_GUARD + 5; s++)
       for (int k = 0; k < 4; k++)
         warm_line_way(line_of(TAG_GUARD + 31'(k), s), k);
@@ -2970,6 +3102,209 @@ module haast_lsu_tb;
     end
   endtask
 
+  // ----------------------------------------------------------------------
+  // L0 drain under a stream of bank reads
+  // ----------------------------------------------------------------------
+
+  localparam bit [30:0] TAG_DRAIN   = 31'h0014_0000;
+  localparam int        SET_DRAIN   = 72;
+  localparam int        DRAIN_WAIT  = 10;
+  localparam int        EVICT_BEAT0 = 6;
+  localparam int        EVICT_BEAT1 = 9;
+  localparam int        STORE_DONE  = 6;
+
+  function automatic lsu_op immediate_op(bit store, int size, bit [63:0] ea);
+    lsu_op op;
+    op = make_op(store, size, ea);
+    op.indexed = 0;
+    op.aim(ea);
+    return op;
+  endfunction
+
+  // A byte store to line A leaves an entry in L0, and from the next cycle
+  // one load a cycle reads its bank column in seven other sets. The EVICT
+  // of A's way is offered in the loads' cycle 29. A load of a missing line
+  // of the set follows in cycle 50, after the EVICT's bound, because a unit
+  // that waits for a fill leaves six units short of one load a cycle.
+  task automatic drain_wait_evict();
+    lsu_op       ops [$];
+    lsu_op       loads [$];
+    lsu_op       store;
+    lsu_op       load;
+    lsu_op       behind;
+    fill_command evict;
+    bit [37:0]   line;
+    bit [37:0]   missing;
+    bit [63:0]   stored;
+    longint      start;
+    longint      limit;
+    longint      latest;
+    int          way;
+    int          column;
+    int          doubleword;
+
+    way     = rng.below(4);
+    column  = rng.below(4);
+    line    = line_of(TAG_DRAIN, SET_DRAIN);
+    missing = line_of(TAG_DRAIN + 31'd1, SET_DRAIN);
+    wait_quiet(14);
+    warm_line_way(line, way);
+    for (int s = 1; s < 8; s++)
+      warm_line(line_of(TAG_DRAIN, SET_DRAIN + s));
+    wait_quiet(14);
+
+    // store in cycle -1, loads from cycle 0, EVICT in cycle 29
+    miss_hold  = 1;
+    start      = cycle + 4;
+    doubleword = column + 4 * rng.below(2);
+    store      = immediate_op(1, 0, address_of(TAG_DRAIN, SET_DRAIN, doubleword, rng.below(8)));
+    store.not_before = start;
+    ops.push_back(store);
+    for (int i = 0; i < 64; i++) begin
+      if (i == 50) begin
+        behind = immediate_op(0, 3, address_of(missing[37:7], SET_DRAIN, column, 0));
+        load   = behind;
+      end else begin
+        load = immediate_op(0, 3, address_of(TAG_DRAIN, SET_DRAIN + 1 + i % 7, column + 4 * ((i / 7) % 2), 0));
+        loads.push_back(load);
+      end
+      load.not_before = start + 1 + i;
+      ops.push_back(load);
+    end
+    foreach (ops[i])
+      issue_queue.push_back(ops[i]);
+    evict = queue_command(1, line, way, 0, start + 30);
+    wait_command_accepted(evict);
+    if (store.accept_cycle != start || evict.accept_cycle != start + 30)
+      fail($sformatf("drain: store accepted in cycle %0d and EVICT in %0d, planned %0d and %0d",
+                     store.accept_cycle, evict.accept_cycle, start, start + 30));
+
+    // beats within the wait bound
+    limit = evict.accept_cycle + EVICT_BEAT1 + DRAIN_WAIT;
+    while (beat_cycle[1] <= evict.accept_cycle && cycle <= limit)
+      @(posedge clk);
+    if (beat_cycle[0] <= evict.accept_cycle || beat_cycle[0] > evict.accept_cycle + EVICT_BEAT0 + DRAIN_WAIT)
+      fail($sformatf("drain: EVICT of set %0d way %0d accepted in cycle %0d has no beat 0 by cycle %0d while loads read column %0d",
+                     SET_DRAIN, way, evict.accept_cycle, evict.accept_cycle + EVICT_BEAT0 + DRAIN_WAIT, column));
+    if (beat_cycle[1] <= evict.accept_cycle || beat_cycle[1] > limit)
+      fail($sformatf("drain: EVICT of set %0d way %0d accepted in cycle %0d has no beat 1 by cycle %0d while loads read column %0d",
+                     SET_DRAIN, way, evict.accept_cycle, limit, column));
+    wait_command(evict, 400);
+    $display("BENCH %s drain: EVICT beat 0 %0d and beat 1 %0d cycles after its acceptance",
+             test_name, beat_cycle[0] - evict.accept_cycle, beat_cycle[1] - evict.accept_cycle);
+    stored = beat_data[doubleword / 4][64 * (doubleword % 4) +: 64];
+    if (!store.done || !holds_byte(store, stored))
+      fail($sformatf("drain: evict doubleword %0d is %h, store %s of %h",
+                     doubleword, stored, store.describe(), store.rs_value[7:0]));
+
+    // The handler fills the evicted way for the load behind. Its miss
+    // request comes in its cycle 3, each FILL beat is done within 14
+    // cycles of its acceptance, and the load then repeats cycles 2 to 4.
+    wait_miss(missing);
+    void'(queue_command(0, missing, way, 0, cycle + 1));
+    void'(queue_command(0, missing, way, 1, cycle + 1));
+    limit = behind.accept_cycle + 48;
+    while (!behind.done && cycle <= limit)
+      @(posedge clk);
+    if (!behind.done)
+      fail($sformatf("drain: %s not done %0d cycles after its acceptance", behind.describe(), limit - behind.accept_cycle));
+    wait_ops(ops);
+    miss_hold = 0;
+
+    // A load waits for the command at most while it is in progress
+    latest = 0;
+    foreach (loads[i])
+      if (loads[i].done_cycle - loads[i].accept_cycle > latest)
+        latest = loads[i].done_cycle - loads[i].accept_cycle;
+    if (latest > EVICT_BEAT1 + DRAIN_WAIT + 1 + 6)
+      fail($sformatf("drain: a load of the stream took %0d cycles", latest));
+    $display("BENCH %s drain: missing load done %0d cycles after its acceptance, stream loads took at most %0d cycles",
+             test_name, behind.done_cycle - behind.accept_cycle, latest);
+  endtask
+
+  // Eight narrow stores fill L0 on one bank column, and loads of that
+  // column follow one a cycle while a ninth store needs an entry. The
+  // first store's data go comes a cycle late, so the load behind it meets
+  // it in cycle 2 and waits a cycle there. Two units then read the column
+  // in cycle 2 in every cycle, and the spare one covers the ninth store's
+  // issue slot. Without a hold no entry drains while the loads keep coming.
+  task automatic drain_wait_store();
+    lsu_op     ops [$];
+    lsu_op     loads [$];
+    lsu_op     stores [$];
+    lsu_op     load;
+    lsu_op     further;
+    bit [63:0] ea;
+    longint    start;
+    longint    latest;
+    int        column;
+    int        size;
+    int        half [8];
+
+    column = rng.below(4);
+    wait_quiet(14);
+    for (int k = 0; k < 9; k++)
+      warm_line(line_of(TAG_DRAIN, SET_DRAIN + 8 + k));
+    wait_quiet(14);
+
+    // stores to eight lines and the ninth line
+    for (int k = 0; k < 9; k++) begin
+      size = rng.below(3);
+      ea   = address_of(TAG_DRAIN, SET_DRAIN + 8 + k, column + 4 * rng.below(2), (rng.below(8) >> size) << size);
+      if (k < 8)
+        half[k] = int'(ea[5]);
+      stores.push_back(immediate_op(1, size, ea));
+    end
+    further = stores.pop_back();
+    stores[0].go_delay[2] = 1;
+
+    // loads read the other doubleword of the column in each line
+    for (int i = 0; i < 40; i++) begin
+      load = immediate_op(0, 3, address_of(TAG_DRAIN, SET_DRAIN + 8 + i % 8, column + 4 * (1 - half[i % 8]), 0));
+      loads.push_back(load);
+    end
+
+    // first store, a load, seven stores, four loads, the ninth store, loads
+    ops.push_back(stores[0]);
+    ops.push_back(loads[0]);
+    for (int k = 1; k < 8; k++)
+      ops.push_back(stores[k]);
+    for (int i = 1; i < 40; i++) begin
+      if (i == 5)
+        ops.push_back(further);
+      ops.push_back(loads[i]);
+    end
+    start = cycle + 4;
+    foreach (ops[i]) begin
+      ops[i].not_before = start + i;
+      issue_queue.push_back(ops[i]);
+    end
+    wait_ops(ops);
+
+    // Short in cycle 2, a drain under held probes in cycle 3, granted in cycle 4
+    if (further.done_cycle - further.accept_cycle > STORE_DONE + 2)
+      fail($sformatf("drain: %s short of L0 room done %0d cycles after its acceptance, bound %0d",
+                     further.describe(), further.done_cycle - further.accept_cycle, STORE_DONE + 2));
+
+    // A load waits at most a cycle for the held probes and one for the store
+    latest = 0;
+    foreach (loads[i])
+      if (loads[i].done_cycle - loads[i].accept_cycle > latest)
+        latest = loads[i].done_cycle - loads[i].accept_cycle;
+    if (latest > STORE_DONE + 2)
+      fail($sformatf("drain: a load of the stream took %0d cycles", latest));
+    $display("BENCH %s drain: store short of L0 room done %0d cycles after its acceptance, loads took at most %0d cycles",
+             test_name, further.done_cycle - further.accept_cycle, latest);
+  endtask
+
+  task automatic test_drain_wait();
+    miss_ready_pct  = 100;
+    evict_ready_pct = 100;
+    fill_gap_max    = 0;
+    drain_wait_evict();
+    drain_wait_store();
+  endtask
+
   // ----------------------------------------------------------------------
   // More missing lines than the outstanding-line table holds
   // ----------------------------------------------------------------------
@@ -4366,6 +4701,10 @@ module haast_lsu_tb;
       "cancel":         test_cancel();
       "order":          test_order();
       "fill_evict":     test_fill_evict();
+      "drain_wait": begin
+        test_drain_wait();
+        finish_test();
+      end
       "errors":         test_errors();
       "reset_core":     test_reset_core();
       "reset_apb":      test_reset_apb();
