diff --git a/rtl/haast_lsu.sv b/rtl/haast_lsu.sv
index 803778f..7f126cc 100644
--- a/rtl/haast_lsu.sv
+++ b/rtl/haast_lsu.sv
@@ -209,6 +209,7 @@ module haast_lsu
   logic [3:0]                             l0_free_next;
   logic [3:0]                             l0_count;
   logic                                   l0_empty;
+  logic                                   l0_drained;
 
   // Fill
   logic [SET_BITS-1:0]                    command_set;
@@ -406,6 +407,8 @@ module haast_lsu
     .tag_hold      (tag_hold),
     .bank_hold     (bank_hold),
     .l0_free_next  (l0_free_next),
+    .l0_drained    (l0_drained),
+    .l0_empty      (l0_empty),
     .grant         (grant),
     .pipe_grant    (pipe_grant),
     .probe_columns (probe_columns)
@@ -714,6 +717,7 @@ module haast_lsu
     .fill_bank_active (fill_bank_active),
     .fill_way         (command_way),
     .finish_targets   (finish_targets),
+    .drain_valid      (l0_drained),
     .drain_bank       (drain_bank),
     .drain_row        (drain_row),
     .drain_data       (drain_data),
diff --git a/rtl/lsu_fill.sv b/rtl/lsu_fill.sv
index ec54a8a..7389a02 100644
--- a/rtl/lsu_fill.sv
+++ b/rtl/lsu_fill.sv
@@ -211,7 +211,9 @@ module lsu_fill
   // ---- Pipe holds ------------------------------------------------------
 
   // Registered from the next state, because they reach the arbiter and the
-  // drain choice, whose results cross the die to the banks
+  // drain choice, whose results cross the die to the banks. A command that
+  // waits on an L0 entry also holds the bank probes, whose columns would
+  // otherwise keep that entry from draining for as long as they come.
   always_ff @(posedge clk) begin
     if (core_reset) begin
       tag_hold    <= 1'b1;
@@ -221,7 +223,7 @@ module lsu_fill
       tag_hold    <= (tag_clear & (clear_count != '1))
                    | (state_next == FILL_TAG_READ)
                    | (state_next == FILL_TAG_WRITE);
-      bank_hold   <= (state_next == FILL_EVICT_READ);
+      bank_hold   <= (state_next == FILL_EVICT_READ) | ((state == FILL_WAIT) & l0_conflict);
       bank_active <= ((state_next == FILL_TAG_WRITE) & ~command_evict) | (state_next == FILL_EVICT_READ);
     end
   end
diff --git a/rtl/lsu_l0.sv b/rtl/lsu_l0.sv
index 95a4c03..d6fd607 100644
--- a/rtl/lsu_l0.sv
+++ b/rtl/lsu_l0.sv
@@ -33,6 +33,7 @@ module lsu_l0
   input  logic [L0_ENTRIES-1:0]      finish_targets,
 
   // Drain
+  output logic                       drain_valid,
   output logic [WAYS*COLUMNS-1:0]    drain_bank,
   output logic [ROW_BITS-1:0]        drain_row,
   output logic [63:0]                drain_data,
@@ -78,7 +79,6 @@ module lsu_l0
   logic [1:0]                              allocations;
   logic [2:0]                              remaining;
   logic                                    low_new;
-  logic                                    drain_valid;
   logic [L0_ENTRIES-1:0][WAYS*COLUMNS-1:0] entry_bank;
   logic [L0_ENTRIES-1:0][1:0]              entry_column;
   logic [L0_ENTRIES-1:0][ROW_BITS-1:0]     entry_row;
diff --git a/rtl/lsu_port_arb.sv b/rtl/lsu_port_arb.sv
index 8028a31..27028d1 100644
--- a/rtl/lsu_port_arb.sv
+++ b/rtl/lsu_port_arb.sv
@@ -25,6 +25,8 @@ module lsu_port_arb
   input  logic                                tag_hold,
   input  logic                                bank_hold,
   input  logic [3:0]                          l0_free_next,
+  input  logic                                l0_drained,
+  input  logic                                l0_empty,
 
   // Grants
   output logic [NUM_UNITS-1:0]                grant,
@@ -40,6 +42,8 @@ module lsu_port_arb
   logic [1:0]           granted_halves;
   logic [1:0]           probe_halves;
   logic [2:0]           reserved;
+  logic                 room_wait;
+  logic                 room_hold;
 
   // ---- Eligibility -----------------------------------------------------
 
@@ -49,7 +53,7 @@ module lsu_port_arb
     assign reads_banks[u] = |columns[u];
     assign space_short[u] = split[u] ? ~space_two : ~space_one;
     assign eligible[u]    = in_request[u] & ~blocked[u] & ~tag_hold
-                          & ~(bank_hold & reads_banks[u])
+                          & ~((bank_hold | room_hold) & reads_banks[u])
                           & ~(store[u] & (set_hold[u] | space_short[u]));
   end
 
@@ -92,6 +96,19 @@ module lsu_port_arb
 
   assign reserved = {1'b0, probe_halves} + {1'b0, granted_halves};
 
+  // ---- Drain for a waiting store -----------------------------------------
+
+  // A store short of L0 room holds the bank probes for a cycle after each
+  // cycle without a drain, because their columns can keep every entry in L0
+  assign room_wait = |(in_request & ~blocked & store & space_short);
+
+  always_ff @(posedge clk) begin
+    if (core_reset)
+      room_hold <= 1'b0;
+    else
+      room_hold <= room_wait & ~l0_drained & ~l0_empty;
+  end
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       space_one <= 1'b0;
