--- a/tb/haast_lsu_tb.sv
+++ b/tb/haast_lsu_tb.sv
@@ -589,15 +589,15 @@
       history.delete(0);
   endfunction
 
-  function automatic void record_errors(lsu_op first, int number);
+  function automatic void record_errors(lsu_op oldest, int number);
     if (!err_status_model[0]) begin
       err_status_model[0] = 1;
       if (number > 1)
         err_status_model[1] = 1;
-      err_ea_model     = first.ea;
-      err_unit_model   = 3'(first.unit);
-      err_store_model  = first.store;
-      err_update_model = first.update;
+      err_ea_model     = oldest.ea;
+      err_unit_model   = 3'(oldest.unit);
+      err_store_model  = oldest.store;
+      err_update_model = oldest.update;
     end else begin
       err_status_model[1] = 1;
     end
@@ -733,7 +733,7 @@
   function automatic void check_units();
     lsu_op              finished [$];
     lsu_op              op;
-    lsu_op              first_fault;
+    lsu_op              oldest_fault;
     bit [NUM_UNITS-1:0] expect_fault;
     bit                 expect_write [2];
     bit [4:0]           expect_reg   [2];
@@ -744,7 +744,7 @@
 
     expect_fault = 0;
     fault_number = 0;
-    first_fault  = null;
+    oldest_fault = null;
     for (int k = 0; k < 2; k++) begin
       expect_write[k] = 0;
       expect_reg[k]   = 0;
@@ -809,9 +809,7 @@
                          op.describe(), cycle - op.last_go()));
         expect_fault[op.unit] = 1;
         if (fault_number == 0)
-          first_fault = op;
-        else if (op.unit < first_fault.unit)
-          first_fault = op;
+          oldest_fault = op;
         fault_number++;
       end else begin
         if (!op.all_retired())
@@ -865,7 +863,7 @@
     if (iss_fault != expect_fault)
       fail($sformatf("iss_fault %b, expected %b", iss_fault, expect_fault));
     if (fault_number > 0)
-      record_errors(first_fault, fault_number);
+      record_errors(oldest_fault, fault_number);
   endfunction
 
   function automatic void check_fill_port();
@@ -3672,11 +3670,177 @@
 
   localparam bit [30:0] TAG_ERROR = 31'h0008_0000;
 
+  // Address error that waits in cycle 0 for a go on one read port: an
+  // immediate load on port 0, an indexed load on port 1, a store on port 2
+  function automatic lsu_op held_error(int port);
+    lsu_op     op;
+    bit [63:0] ea;
+    ea        = rng.next64();
+    ea[63:44] = ea[63:44] | (20'd1 << rng.below(20));
+    ea[2:0]   = 3'd0;
+    op = make_op(port == 2, 3, ea);
+    op.indexed        = port == 1;
+    op.update         = rng.chance(50);
+    op.go_delay[port] = HELD_GO;
+    op.aim(ea);
+    return op;
+  endfunction
+
+  // Held ports of errors that end together, oldest first. Every operation
+  // reads port 0 in acceptance order, so only the youngest can wait there.
+  function automatic void plan_ports(int number, ref int ports [$]);
+    int first;
+    first = rng.range(1, 2);
+    ports.delete();
+    ports.push_back(first);
+    if (number == 2)
+      ports.push_back(rng.chance(50) ? 0 : 3 - first);
+    else begin
+      ports.push_back(3 - first);
+      ports.push_back(0);
+    end
+  endfunction
+
+  // Held reads get their gos in one cycle, so the errors end together
+  task automatic end_errors_together(lsu_op ops [$], int units [$], string what);
+    bit ready;
+    int waited;
+    ready  = 0;
+    waited = 0;
+    while (!ready) begin
+      @(posedge clk);
+      ready = 1;
+      foreach (ops[i])
+        for (int k = 0; k < 3; k++)
+          if (ops[i].go_delay[k] == HELD_GO && !ops[i].presented[k])
+            ready = 0;
+      if (++waited == 2000) begin
+        fail($sformatf("%s: held reads not presented after 2000 cycles", what));
+        $finish;
+      end
+    end
+    foreach (ops[i]) begin
+      if (ops[i].unit != units[i])
+        fail($sformatf("%s: %s went to unit %0d, planned unit %0d", what, ops[i].describe(), ops[i].unit, units[i]));
+      for (int k = 0; k < 3; k++)
+        if (ops[i].go_delay[k] == HELD_GO)
+          ops[i].go_delay[k] = 0;
+        else if (ops[i].need[k] && !ops[i].retired[k])
+          fail($sformatf("%s: %s still waits for rp%0d", what, ops[i].describe(), k));
+    end
+    wait_ops(ops);
+    foreach (ops[i])
+      if (ops[i].cancelled || ops[i].done_cycle != ops[0].done_cycle)
+        fail($sformatf("%s: %s ended in cycle %0d, meant to end with %s in cycle %0d",
+                       what, ops[i].describe(), ops[i].done_cycle, ops[0].describe(), ops[0].done_cycle));
+    wait_quiet(8);
+    check_error_registers(what);
+  endtask
+
+  // Loads take units 0 and up and are cancelled once the older errors are
+  // in, so the younger errors reuse those units. A filler must still be busy
+  // at its cancel, so fillers and older errors number five at most.
+  task automatic errors_after_cancel(int fillers, int older, int younger, string what);
+    lsu_op fill_ops [$];
+    lsu_op ops [$];
+    int    units [$];
+    int    ports [$];
+    plan_ports(older + younger, ports);
+    for (int i = 0; i < fillers; i++)
+      fill_ops.push_back(make_op(0, 3, address_of(TAG_ERROR, 64 + rng.below(4), rng.below(8), 0)));
+    for (int i = 0; i < older + younger; i++) begin
+      ops.push_back(held_error(ports[i]));
+      units.push_back(i < older ? fillers + i : i - older);
+    end
+
+    wait_quiet(14);
+    foreach (fill_ops[i])
+      issue_queue.push_back(fill_ops[i]);
+    for (int i = 0; i < older; i++)
+      issue_queue.push_back(ops[i]);
+    wait_accepted(ops[older-1]);
+    foreach (fill_ops[i])
+      cancel_now(fill_ops[i]);
+    wait_ops(fill_ops);
+    foreach (fill_ops[i])
+      if (!fill_ops[i].cancelled)
+        fail($sformatf("%s: %s was meant to be cancelled", what, fill_ops[i].describe()));
+
+    for (int i = older; i < older + younger; i++)
+      issue_queue.push_back(ops[i]);
+    end_errors_together(ops, units, what);
+  endtask
+
+  // CTRL steers each error, oldest first, into its unit. Only those units
+  // stay enabled, so the next operation is accepted by one of them in the
+  // cycle in which the errors are recorded.
+  task automatic errors_in_units(int units [$]);
+    lsu_op              ops [$];
+    lsu_op              next;
+    int                 ports [$];
+    bit [NUM_UNITS-1:0] enable;
+    string              what;
+    what = "errors in units";
+    foreach (units[i])
+      what = $sformatf("%s %0d", what, units[i]);
+    what = {what, ", oldest first"};
+    plan_ports(units.size(), ports);
+    foreach (units[i])
+      ops.push_back(held_error(ports[i]));
+    next = make_op(0, 3, address_of(TAG_ERROR, 64 + rng.below(4), rng.below(8), 0));
+
+    wait_quiet(14);
+    enable = 0;
+    foreach (ops[i]) begin
+      apb_write(12'h004, 32'(1 << units[i]), 0);
+      issue_queue.push_back(ops[i]);
+      wait_accepted(ops[i]);
+      enable[units[i]] = 1;
+    end
+    apb_write(12'h004, 32'(enable), 0);
+    issue_queue.push_back(next);
+    end_errors_together(ops, units, what);
+    if (next.accept_cycle != ops[0].done_cycle)
+      fail($sformatf("%s: %s accepted in cycle %0d, planned for the error cycle %0d",
+                     what, next.describe(), next.accept_cycle, ops[0].done_cycle));
+    apb_write(12'h004, 32'(ALL_UNITS), 0);
+  endtask
+
+  // An older error that ends after a younger one only sets overflow
+  task automatic older_error_ends_later(int older_unit, int younger_unit);
+    lsu_op ops [$];
+    int    ports [$];
+    plan_ports(2, ports);
+    foreach (ports[i])
+      ops.push_back(held_error(ports[i]));
+
+    wait_quiet(14);
+    apb_write(12'h004, 32'(1 << older_unit), 0);
+    issue_queue.push_back(ops[0]);
+    wait_accepted(ops[0]);
+    apb_write(12'h004, 32'(1 << younger_unit), 0);
+    issue_queue.push_back(ops[1]);
+    wait_accepted(ops[1]);
+    apb_write(12'h004, 32'(ALL_UNITS), 0);
+    for (int i = 1; i >= 0; i--) begin
+      while (!ops[i].presented[ports[i]])
+        @(posedge clk);
+      ops[i].go_delay[ports[i]] = 0;
+      wait_op(ops[i]);
+    end
+    if (ops[0].unit != older_unit || ops[1].unit != younger_unit || ops[0].done_cycle <= ops[1].done_cycle)
+      fail($sformatf("%s in unit %0d was meant to end after %s in unit %0d",
+                     ops[0].describe(), older_unit, ops[1].describe(), younger_unit));
+    wait_quiet(8);
+    check_error_registers("older error ending after a younger one");
+  endtask
+
   task automatic test_errors();
     lsu_op     op;
     lsu_op     older;
     lsu_op     younger;
     lsu_op     ops [$];
+    int        units [$];
     bit [63:0] bad [6];
     bit [63:0] ea;
     bit [31:0] data;
@@ -3684,7 +3848,7 @@
     longint    latest;
     int        size;
 
-    cycle_limit = 40000;
+    cycle_limit = 60000;
     for (int s = 64; s < 68; s++)
       warm_line(line_of(TAG_ERROR, s));
     wait_quiet(16);
@@ -3842,6 +4006,50 @@
     end
     apb_write(12'h004, 32'(ALL_UNITS), 0);
 
+    // Several errors end in one cycle while a higher-numbered unit holds
+    // an older one. The record takes the oldest in acceptance order.
+    apb_write(12'h01C, 32'h0000_0000, 0);
+    apb_write(12'h00C, 32'h0000_0003, 0);
+    errors_after_cancel(1, 1, 1, "two errors, unit 0 reused after a cancel");
+    apb_write(12'h00C, 32'h0000_0003, 0);
+    errors_after_cancel(2, 2, 1, "three errors, unit 0 reused after a cancel");
+    apb_write(12'h00C, 32'h0000_0003, 0);
+    errors_after_cancel(3, 1, 2, "three errors, units 0 and 1 reused after cancels");
+    apb_write(12'h00C, 32'h0000_0003, 0);
+    errors_after_cancel(2, 1, 1, "two errors, unit 0 reused after cancels");
+
+    // record already set, so the errors only set overflow and count
+    apb_write(12'h00C, 32'h0000_0003, 0);
+    op = make_op(1, 3, bad[5]);
+    op.aim(bad[5]);
+    run_alone(op);
+    wait_quiet(8);
+    check_error_registers("one error before the others");
+    errors_after_cancel(2, 1, 2, "three errors while an error is recorded");
+    errors_after_cancel(1, 1, 1, "two errors while an error and overflow are recorded");
+
+    // every pair of units, then random triples
+    for (int older_unit = 0; older_unit < NUM_UNITS; older_unit++)
+      for (int younger_unit = 0; younger_unit < NUM_UNITS; younger_unit++)
+        if (older_unit != younger_unit) begin
+          apb_write(12'h00C, 32'h0000_0003, 0);
+          units.delete();
+          units.push_back(older_unit);
+          units.push_back(younger_unit);
+          errors_in_units(units);
+        end
+    for (int trial = 0; trial < 8; trial++) begin
+      apb_write(12'h00C, 32'h0000_0003, 0);
+      units.delete();
+      for (int u = 0; u < NUM_UNITS; u++)
+        units.insert(rng.below(units.size() + 1), u);
+      while (units.size() > 3)
+        void'(units.pop_back());
+      errors_in_units(units);
+    end
+    apb_write(12'h00C, 32'h0000_0003, 0);
+    older_error_ends_later(NUM_UNITS - 1, 1);
+
     // aliased memory unchanged
     for (int s = 64; s < 68; s++)
       for (int d = 0; d < 8; d++)
