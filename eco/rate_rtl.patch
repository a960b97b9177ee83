diff --git a/rtl/haast_lsu.sv b/rtl/haast_lsu.sv
index 7f126cc..07647ab 100644
--- a/rtl/haast_lsu.sv
+++ b/rtl/haast_lsu.sv
@@ -210,6 +210,8 @@ module haast_lsu
   logic [3:0]                             l0_count;
   logic                                   l0_empty;
   logic                                   l0_drained;
+  logic [COLUMNS-1:0]                     column_hold;
+  logic                                   store_waits;
 
   // Fill
   logic [SET_BITS-1:0]                    command_set;
@@ -409,9 +411,11 @@ module haast_lsu
     .l0_free_next  (l0_free_next),
     .l0_drained    (l0_drained),
     .l0_empty      (l0_empty),
+    .column_hold   (column_hold),
     .grant         (grant),
     .pipe_grant    (pipe_grant),
-    .probe_columns (probe_columns)
+    .probe_columns (probe_columns),
+    .store_waits   (store_waits)
   );
 
   // ---- Pipes -----------------------------------------------------------
@@ -714,9 +718,11 @@ module haast_lsu
     .merge_match      (merge_match),
     .merge_data       (merge_data),
     .probe_columns    (probe_columns),
+    .store_waits      (store_waits),
     .fill_bank_active (fill_bank_active),
     .fill_way         (command_way),
     .finish_targets   (finish_targets),
+    .column_hold      (column_hold),
     .drain_valid      (l0_drained),
     .drain_bank       (drain_bank),
     .drain_row        (drain_row),
diff --git a/rtl/lsu_l0.sv b/rtl/lsu_l0.sv
index d6fd607..398ba04 100644
--- a/rtl/lsu_l0.sv
+++ b/rtl/lsu_l0.sv
@@ -28,11 +28,13 @@ module lsu_l0
 
   // Drain exclusions
   input  logic [COLUMNS-1:0]         probe_columns,
+  input  logic                       store_waits,
   input  logic                       fill_bank_active,
   input  logic [1:0]                 fill_way,
   input  logic [L0_ENTRIES-1:0]      finish_targets,
 
   // Drain
+  output logic [COLUMNS-1:0]         column_hold,
   output logic                       drain_valid,
   output logic [WAYS*COLUMNS-1:0]    drain_bank,
   output logic [ROW_BITS-1:0]        drain_row,
@@ -261,6 +263,20 @@ module lsu_l0
                       | ({L0_ENTRIES{choose[2]}} & slot[2]);
   assign drain_valid  = |choose;
 
+  // Stores that wait in cycle 2 keep their columns from the drain, though
+  // only one of them is granted. While one waits and L0 is at least half
+  // full, stores are held for a cycle from the column of the entry that is
+  // oldest in that cycle, so that it drains. The hold is registered to keep
+  // the grant off the drain choice.
+  always_ff @(posedge clk) begin
+    if (core_reset)
+      column_hold <= '0;
+    else if (store_waits & (count >= 4'd4))
+      column_hold <= choose[0] ? slot_column[1] : slot_column[0];
+    else
+      column_hold <= '0;
+  end
+
   always_comb begin
     drain_bank = '0;
     drain_row  = '0;
diff --git a/rtl/lsu_port_arb.sv b/rtl/lsu_port_arb.sv
index 27028d1..2c9011e 100644
--- a/rtl/lsu_port_arb.sv
+++ b/rtl/lsu_port_arb.sv
@@ -27,11 +27,13 @@ module lsu_port_arb
   input  logic [3:0]                          l0_free_next,
   input  logic                                l0_drained,
   input  logic                                l0_empty,
+  input  logic [COLUMNS-1:0]                  column_hold,
 
   // Grants
   output logic [NUM_UNITS-1:0]                grant,
   output logic [1:0][NUM_UNITS-1:0]           pipe_grant,
-  output logic [COLUMNS-1:0]                  probe_columns
+  output logic [COLUMNS-1:0]                  probe_columns,
+  output logic                                store_waits
 );
 
   logic [NUM_UNITS-1:0] eligible;
@@ -54,7 +56,7 @@ module lsu_port_arb
     assign space_short[u] = split[u] ? ~space_two : ~space_one;
     assign eligible[u]    = in_request[u] & ~blocked[u] & ~tag_hold
                           & ~((bank_hold | room_hold) & reads_banks[u])
-                          & ~(store[u] & (set_hold[u] | space_short[u]));
+                          & ~(store[u] & (set_hold[u] | space_short[u] | |(column_hold & columns[u])));
   end
 
   // ---- Grant -----------------------------------------------------------
@@ -79,6 +81,9 @@ module lsu_port_arb
     end
   end
 
+  // A store that could go and lost to another
+  assign store_waits = |(eligible & store & ~grant);
+
   // ---- L0 space reservation --------------------------------------------
 
   // Stores in cycle 3 keep their reservation even when they miss, and a
