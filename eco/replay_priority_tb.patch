--- a/tb/femc_tb_latency.sv
+++ b/tb/femc_tb_latency.sv
@@ -42,6 +42,7 @@
     input logic        write_available,
     input logic        write_slot_hold,
     input logic        fill_take,
+    input logic        replay_first,
 
     input logic        replay_valid,
     input logic        replay_take,
@@ -87,16 +88,15 @@
 
     // A flip is seen in S4, one cycle after its decision in S3. Every cycle
     // falls in one class below, and the classes of the cycles from a flip
-    // to its replay add up to the raw count. The bounded count takes only
-    // the cycles in which no replay is at the entry mux. A cycle in which a
-    // replay waits there belongs to the mux's priority (new input and fill
-    // returns first in the base revision, then older replays) or to a
-    // resource that the replay lacks, and is left out.
+    // to its replay add up to the raw count. The bounded count, printed
+    // beside it, takes only the cycles in which no replay is at the entry
+    // mux.
     //
     // A cycle in which the replay lacks a response slot, a command credit or
     // a tracker entry while the link partner that returns it is beyond its
-    // budget is also counted apart, as late. The raw count less those
-    // cycles is the count within the budgets.
+    // budget is counted apart, as late. The limit judges the raw count less
+    // those cycles, which is the raw count itself while every partner keeps
+    // to its budget.
     localparam int CLASSES = 10;
 
     localparam int NO_REPLAY      = 0;
@@ -218,9 +218,9 @@
                                                    split_text(counts));
                     end
                     if (bounded > wake_worst) wake_worst = int'(bounded);
-                    if (bounded > wake_bound) begin
-                        violation($sformatf("entry %0d replayed %0d cycles after its flip, %0d of them bounded (limit %0d): %s",
-                                            entry, raw, bounded, wake_bound, split_text(counts)));
+                    if (kept > wake_bound) begin
+                        violation($sformatf("entry %0d replayed %0d cycles after its flip, %0d of them late, %0d within the budgets (limit %0d): %s",
+                                            entry, raw, late, kept, wake_bound, split_text(counts)));
                     end
                 end
                 last_take[entry] = cycle;
@@ -264,9 +264,9 @@
     // Counted from the cycle a request is in the input register to its
     // decision in S3. Cycles spent behind older requests in the input
     // buffer, at its head without a credit, slot or tracker entry, or lost
-    // there to a fill return or to the sum write of the fetch-and-add unit
-    // are left out. A cycle in which the head could pass and does not is
-    // counted.
+    // there to a fill return, to the sum write of the fetch-and-add unit or
+    // to a replay that has lost four times are left out. A cycle in which
+    // the head could pass and does not is counted.
     typedef struct {
         longint      arrival;
         logic [15:0] tag;
@@ -350,7 +350,7 @@
                     head_lost     = 0;
                 end else if (!link_ready || !resources_ok) begin
                     head_flow++;
-                end else if (fill_take || (write_slot_hold && input_needs_write)) begin
+                end else if (fill_take || replay_first || (write_slot_hold && input_needs_write)) begin
                     head_lost++;
                 end
             end else if (input_valid) begin
@@ -412,6 +412,7 @@
     .write_available    (write_available),
     .write_slot_hold    (write_slot_hold),
     .fill_take          (fill_take),
+    .replay_first       (u_entry.replay_first),
     .replay_valid       (replay_valid),
     .replay_take        (replay_take),
     .replay_request     (replay_request),
--- a/tb/femc_tb_tests.svh
+++ b/tb/femc_tb_tests.svh
@@ -1430,6 +1430,59 @@
             end
             settle();
         end
+
+        // The picker searches each group of 32 entries on its own, and each
+        // entry decodes its own allocation. The forced replays of this
+        // revision empty the table before the other runs bring a woken list
+        // to the upper entries, so three banks park waiters up to an entry
+        // and run a case there: a fill list at entry 52 woken by its
+        // install, a FULL head at entry 90 woken again by a lock's release,
+        // and a second waiter appended to the FULL list at entry 114.
+        phase("replays and an append at wait-table entries 52, 90 and 114");
+        fork
+            begin
+                bit [39:0] held [$];
+                bit [39:0] spare [$];
+                hold_entries(0, 52, held, spare);
+                misses_during_fill(0);
+                release_entries(held);
+            end
+            begin
+                bit [39:0] held [$];
+                bit [39:0] spare [$];
+                hold_entries(2, 90, held, spare);
+                lock_then_miss(2, 1'b0);
+                release_entries(held);
+            end
+            begin
+                bit [39:0] held [$];
+                bit [39:0] spare [$];
+                hold_entries(3, 114, held, spare);
+                stay_at_head(3);
+                release_entries(held);
+            end
+        join
+        settle();
+
+        // A head that a lock's release or a fill's install wakes is found
+        // by the picker's search, which takes FULL and EMPTY lists by their
+        // kind, entry by entry and group by group. Flip wakes, which the
+        // forced replays confirm at once, never reach that search, so heads
+        // woken by a release are run at entry 65 of bank 2 and at the
+        // lowest entry of bank 1, where no other case of this revision
+        // brings one.
+        phase("heads woken by a release at wait-table entries 65 and 0");
+        fork
+            begin
+                bit [39:0] held [$];
+                bit [39:0] spare [$];
+                hold_entries(2, 65, held, spare);
+                lock_then_miss(2, 1'b0);
+                release_entries(held);
+            end
+            lock_then_miss(1, 1'b0);
+        join
+        settle();
     endtask
 
     // Parks FULL waiters on cached words of the bank, three cycles apart, so
@@ -3167,7 +3220,10 @@
                      real'(window_entries[0] + window_entries[1] + window_entries[2]) /
                      real'(window_cycles));
         end
-        if (rate < 2.8) fail($sformatf("random addresses at %0.3f requests per cycle", rate));
+        // Replays and their fills take entry-mux cycles during the stream in
+        // this revision, so the floor sits about 18% under its measured
+        // 2.42, as 2.8 does under the base revision's 3.41.
+        if (rate < 2.0) fail($sformatf("random addresses at %0.3f requests per cycle", rate));
         for (int port = 0; port < PORTS; port++) begin
             while (pairs[port].size() > 0) begin
                 loads.push_back(send_sync(port, OP_LOAD_FE, pairs[port].pop_front(), 64'd0));
@@ -3399,6 +3455,7 @@
 
     task automatic check_pin_wakes(string what, string figure);
         int unmatched;
+        int limit;
         pin_worst = -1;
         foreach (pin_wakes[index]) begin
             if (pin_wakes[index].raw > pin_worst) pin_worst = pin_wakes[index].raw;
@@ -3409,6 +3466,11 @@
             fail($sformatf("%s: no wake seen at the DRAM pins", what));
             return;
         end
+        if (!$value$plusargs("wake_replay_bound=%d", limit)) limit = 7;
+        if (pin_worst > limit) begin
+            fail($sformatf("%s: raw wake-to-replay count of %0d cycles at the DRAM pins (limit %0d)",
+                           what, pin_worst, limit));
+        end
         if (!slice_monitors) begin
             $display("FIGURE %s_raw_cycles %0d", figure, pin_worst);
             return;
