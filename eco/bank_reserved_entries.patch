--- a/rtl/hn_bank.sv
+++ b/rtl/hn_bank.sv
@@ -259,6 +259,7 @@
   logic [4:0] entry_kind [TOTAL];
 
   // allocation: free entry pick
+  logic [ENTRIES-1:0] lowest_pick;
   logic [ENTRIES-1:0] request_pick;
   logic [EVICT_ENTRIES-1:0] evict_pick;
   logic [ENTRY_W-1:0] request_index;
@@ -266,9 +267,19 @@
 
   hn_bank_first #(.WIDTH(ENTRIES)) u_request_pick (
     .bits  (~entry_valid[ENTRIES-1:0]),
-    .first (request_pick)
+    .first (lowest_pick)
   );
 
+  // The last two entries are kept for write-backs and evictions, which take
+  // them ahead of the others. A read is never accepted when only these are
+  // free, so the lowest free entry is always one that it may use.
+  logic [1:0] kept_free;
+  logic kept_first;
+
+  assign kept_free = ~entry_valid[ENTRIES-1:ENTRIES-2];
+  assign kept_first = stage_class[1] && |kept_free;
+  assign request_pick = kept_first ? {kept_free[1] && !kept_free[0], kept_free[0], (ENTRIES-2)'(0)} : lowest_pick;
+
   hn_bank_encode #(.WIDTH(ENTRIES), .INDEX_W(ENTRY_W)) u_request_index (
     .onehot (request_pick),
     .index  (request_index)
@@ -797,6 +808,7 @@
     .accept_credited (credited),
     .accept_class    (stage_class[1]),
     .entry_freed     (request_freed),
+    .kept_free       (kept_free),
     .room            (room),
     .unused_any      (unused_any),
     .grant_go        (grant_go),
@@ -1193,6 +1205,8 @@
     $past(rst_n, 2) |-> (alloc_vector & entry_valid) == '0);
   accept_entry: assert property (@(posedge clk) disable iff (!rst_n_q || !rst_n)
     $past(rst_n, 2) && accept |-> |request_pick);
+  read_entry: assert property (@(posedge clk) disable iff (!rst_n_q || !rst_n)
+    $past(rst_n, 2) && accept && !stage_class[1] |-> request_pick[ENTRIES-1:ENTRIES-2] == '0);
   evict_entry: assert property (@(posedge clk) disable iff (!rst_n_q || !rst_n)
     $past(rst_n, 2) && evict_go |-> |evict_pick);
   one_match: assert property (@(posedge clk) disable iff (!rst_n_q || !rst_n)
--- a/rtl/hn_bank_grants.sv
+++ b/rtl/hn_bank_grants.sv
@@ -19,6 +19,7 @@
   input  logic              accept_credited,
   input  logic              accept_class,
   input  logic              entry_freed,
+  input  logic [1:0]        kept_free,
   output logic              room,
   output logic [1:0]        unused_any,
 
@@ -37,7 +38,28 @@
   logic [ROOM_W-1:0] margin;
   logic [ROOM_W-1:0] unused [2];
 
-  assign room = margin != '0;
+  // Reads may not use the kept entries. A kept entry that no unused
+  // write-back grant will take still counts in the margin, so a read needs
+  // that much more of it, and a read grant one more. Whether none or one
+  // write-back grant is unused is held in registers of its own, so that a
+  // read's room is known early in the cycle.
+  logic [4:1] margin_least;
+  logic unused_write_none;
+  logic unused_write_one;
+  logic kept_open_1;
+  logic kept_open_2;
+  logic read_room;
+  logic read_grant_room;
+
+  for (genvar least = 1; least <= 4; least++) begin : g_least
+    assign margin_least[least] = margin >= ROOM_W'(least);
+  end
+
+  assign kept_open_2 = &kept_free && unused_write_none;
+  assign kept_open_1 = |kept_free && unused_write_none || &kept_free && unused_write_one;
+  assign read_room = margin_least[1] && !(kept_open_1 && !margin_least[2]) && !(kept_open_2 && !margin_least[3]);
+  assign read_grant_room = margin_least[2] && !(kept_open_1 && !margin_least[3]) && !(kept_open_2 && !margin_least[4]);
+  assign room = accept_class ? margin_least[1] : read_room;
   assign unused_any[0] = unused[0] != '0;
   assign unused_any[1] = unused[1] != '0;
 
@@ -100,11 +122,13 @@
     end
   end
 
-  // classes alternate when both wait
+  // Classes alternate when both wait. A read waits for a grant only while it
+  // can have one outside the kept entries, beside a request accepted in the
+  // same cycle.
   logic any_read;
   logic any_write;
 
-  assign any_read = |waits[0];
+  assign any_read = |waits[0] && (read_grant_room || read_room && !accept_new);
   assign any_write = |waits[1];
   assign grant_waiting = any_read || any_write;
   assign grant_class = (any_read && any_write) ? !last_class : any_write;
@@ -147,6 +171,28 @@
     end
   end
 
+  logic write_granted;
+  logic write_used;
+
+  assign write_granted = grant_go && grant_class;
+  assign write_used = accept_credited && accept_class;
+
+  // the flags follow the unused write-back grants' steps
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      unused_write_none <= 1'b1;
+      unused_write_one <= 1'b0;
+    end else begin
+      if (write_granted && !write_used) begin
+        unused_write_none <= 1'b0;
+        unused_write_one <= unused_write_none;
+      end else if (write_used && !write_granted) begin
+        unused_write_none <= unused_write_one;
+        unused_write_one <= unused[1] == ROOM_W'(2);
+      end
+    end
+  end
+
   grant_room: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
     $past(port_rst_n, 2) && grant_go |-> grant_want);
   accept_room: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
@@ -155,5 +201,7 @@
     $past(port_rst_n, 2) && accept_credited |-> unused_any[accept_class]);
   margin_bound: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
     $past(port_rst_n, 2) |-> margin <= ROOM_W'(ENTRIES));
+  unused_write_small: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
+    $past(port_rst_n, 2) |-> unused_write_none == (unused[1] == '0) && unused_write_one == (unused[1] == ROOM_W'(1)));
 
 endmodule
