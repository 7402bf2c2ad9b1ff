--- a/rtl/hn_filter_group.sv
+++ b/rtl/hn_filter_group.sv
@@ -117,6 +117,7 @@
   logic [BANKS-1:0][UPDATE_W-1:0] update_head;
   logic [BANKS-1:0] update_push;
   logic [BANKS-1:0] update_pop;
+  logic [BANKS-1:0][1:0] update_count;
   logic [3:0] update_occupancy;
   logic [3:0] update_change;
 
@@ -135,7 +136,8 @@
       .head_valid (update_ready[bank]),
       .head_data  (update_head[bank]),
       .push       (update_push[bank]),
-      .pop        (update_pop[bank])
+      .pop        (update_pop[bank]),
+      .count      (update_count[bank])
     );
   end
 
@@ -193,7 +195,8 @@
   logic [2:0] wake_count;
   logic [2:0] victim_pointer;
 
-  // arbitration: the pending write, then a lookup read, then an update read
+  // arbitration: the pending write, then a lookup read, then an update read,
+  // but update reads ahead of lookup reads while six or more records wait
   logic write_pending;
   logic wake_room;
   logic ack_room;
@@ -203,6 +206,8 @@
   logic [BANKS-1:0] lookup_pick;
   logic [BANKS-1:0] update_pick;
   logic lookup_waiting;
+  logic [3:0] update_waiting;
+  logic update_ahead;
   logic update_free;
   logic lookup_read;
   logic update_read;
@@ -218,7 +223,8 @@
   assign read_free = !sweeping && !write_pending && wake_room;
 
   // set lock: the set in the read stage may still be written. A first
-  // lookup waits while any bank's next lookup is a replay.
+  // lookup waits while any bank's next lookup is a replay, and every lookup
+  // while updates go first.
   logic lock_valid;
   logic replay_ready;
 
@@ -226,10 +232,21 @@
 
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_lock
     assign lookup_want[bank] = lookup_ready[bank] && !(lock_valid && lookup_locked[bank])
-      && (lookup_head_replay[bank] || !replay_ready);
+      && (lookup_head_replay[bank] || !replay_ready) && !update_ahead;
     assign update_want[bank] = update_ready[bank] && !(lock_valid && update_head[bank][7:0] == lock_row);
   end
 
+  // The occupancy count is read only by the checks, so synthesis removes it.
+  // The arbiter sums the queues' own counts instead, which equal it.
+  always_comb begin
+    update_waiting = '0;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      update_waiting = update_waiting + 4'(update_count[bank]);
+    end
+  end
+
+  assign update_ahead = update_waiting >= 4'd6 && ack_room && |update_want;
+
   // The picks and the record select see every waiting record, and the free
   // check gates only the grants. This keeps the pending write, which comes
   // from the compare beside the macros, off the long select path.
@@ -724,5 +741,7 @@
     $past(port_rst_n, 2) |-> mark_claims == (write_mark ? BANKS'(1) << write_victim_bank : '0));
   update_occupancy_range: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
     $past(port_rst_n, 2) |-> update_occupancy <= 4'(GROUP_QUEUE_DEPTH));
+  update_occupancy_sum: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
+    $past(port_rst_n, 2) |-> update_waiting == update_occupancy);
 
 endmodule
--- a/rtl/hn_filter_update_fifo.sv
+++ b/rtl/hn_filter_update_fifo.sv
@@ -15,10 +15,10 @@
   output logic             head_valid,
   output logic [WIDTH-1:0] head_data,
   output logic             push,
-  output logic             pop
+  output logic             pop,
+  output logic [1:0]       count
 );
 
-  logic [1:0] count;
   logic [WIDTH-1:0] first;
   logic [WIDTH-1:0] second;
   logic load_first;
