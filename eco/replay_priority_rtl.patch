--- a/rtl/bank/femc_bank.sv
+++ b/rtl/bank/femc_bank.sv
@@ -149,6 +149,8 @@
     logic                    replay_valid;
     request_t                replay_request;
     logic                    replay_take;
+    logic                    replay_backlog;
+    logic                    replay_first;
     logic                    tracker_available;
     logic [TRACKER_BITS-1:0] tracker_id;
     logic                    read_available;
@@ -182,6 +184,7 @@
         .replay_valid       (replay_valid),
         .replay_request     (replay_request),
         .replay_take        (replay_take),
+        .replay_backlog     (replay_backlog),
         .tracker_available  (tracker_available),
         .tracker_id         (tracker_id),
         .read_available     (read_available),
@@ -193,6 +196,7 @@
         .reserve_read       (reserve_read),
         .reserve_write      (reserve_write),
         .reserve_response   (reserve_response),
+        .replay_first       (replay_first),
         .link_ready         (link_ready),
         .s1_valid           (s1_valid),
         .s1_set             (s1_set),
@@ -336,6 +340,7 @@
         .replay_valid   (replay_valid),
         .replay_request (replay_request),
         .replay_take    (replay_take),
+        .replay_backlog (replay_backlog),
         .table_empty    (used_count == '0),
         .walk_read        (walk_read),
         .walk_slot        (walk_slot),
@@ -592,6 +597,7 @@
         .rst_n              (reset_n),
         .scan_en            (scan_en),
         .response_credit    (in_rsp_credit),
+        .pipe_first         (replay_first),
         .response_available (response_available),
         .reserve_response   (reserve_response),
         .s4_request         (s4_request),
--- a/rtl/bank/femc_bank_entry.sv
+++ b/rtl/bank/femc_bank_entry.sv
@@ -23,6 +23,7 @@
     output logic        fill_take,
 
     input  logic        replay_valid,
+    input  logic        replay_backlog,
     input  request_t    replay_request,
     output logic        replay_take,
 
@@ -37,6 +38,7 @@
     output logic                    reserve_read,
     output logic                    reserve_write,
     output logic                    reserve_response,
+    output logic                    replay_first,
 
     output logic        link_ready,
     output logic        s1_valid,
@@ -126,6 +128,8 @@
     logic input_needs_write;
     logic input_resources_ok;
     logic fill_resources_ok;
+    logic replay_needs_ok;
+    logic tracker_free_q;
     logic replay_resources_ok;
 
     always_comb begin
@@ -144,25 +148,61 @@
                                  (!input_needs_read || (read_available && tracker_available)) &&
                                  (!input_needs_write || (write_available && !write_slot_hold));
     assign fill_resources_ok   = write_available && !write_slot_hold;
-    assign replay_resources_ok = response_available && read_available && tracker_available && write_available &&
-                                 !write_slot_hold;
+    assign replay_needs_ok     = response_available && read_available && tracker_available && write_available;
+    assign replay_resources_ok = replay_needs_ok && (!write_slot_hold || (replay_first && tracker_free_q));
 
     // ------------------------------------------------------------------------
     // Entry mux
     // ------------------------------------------------------------------------
 
-    // Fill return first, then new input, then a replay.
-    logic input_ready;
-    logic replay_ready;
+    // Fill return first, then new input, then a replay. A replay that has
+    // lost the mux REPLAY_LOSS_LIMIT cycles in a row goes first, and so does
+    // a replay path of three waiters, so that every wake finds room in it.
+    // The count clears only when the replay source empties, because a
+    // waiter behind another has spent its losses there already. A forced
+    // replay holds new input. While a tracker entry was free in the cycle
+    // before, it also passes the write slot of a waiting sum and goes ahead
+    // of a fill return; without one it waits as any replay does, since fill
+    // returns free tracker entries. The free flag is taken a cycle late,
+    // from a register, because the tracker makes it from all its entries
+    // far from the entry mux; a fill then waits at most one cycle after the
+    // tracker fills up, and a forced replay at most one after an entry
+    // frees. The count stops at the limit, so >= serves as the compare,
+    // which reads only the top bit of a count to 4.
+    logic                 input_ready;
+    logic                 replay_ready;
+    logic [LOSS_BITS-1:0] replay_losses;
 
-    assign fill_take    = link_ready && fill_valid && fill_resources_ok;
+    assign replay_first = replay_valid && ((replay_losses >= LOSS_BITS'(REPLAY_LOSS_LIMIT)) || replay_backlog);
 
-    assign input_ready  = link_ready && !fill_take && input_resources_ok;
+    assign fill_take    = link_ready && !(replay_first && tracker_free_q) && fill_valid && fill_resources_ok;
+
+    assign input_ready  = link_ready && !replay_first && !fill_take && input_resources_ok;
     assign input_take   = input_valid && input_ready;
 
     assign replay_ready = link_ready && !fill_take && !input_take && replay_resources_ok;
     assign replay_take  = replay_valid && replay_ready;
 
+    // Tracker free flag of the cycle before
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            tracker_free_q <= 1'b0;
+        end else begin
+            tracker_free_q <= tracker_available;
+        end
+    end
+
+    // Loss count
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            replay_losses <= '0;
+        end else if (!replay_valid) begin
+            replay_losses <= '0;
+        end else if (link_ready && !replay_first && !replay_take) begin
+            replay_losses <= replay_losses + 1'b1;
+        end
+    end
+
     assign credit_release = input_take;
     assign s1_valid       = fill_take || input_take || replay_take;
 
@@ -242,6 +282,12 @@
     one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
         $onehot0({fill_take, input_take, replay_take}));
 
+    losses_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+        replay_losses <= LOSS_BITS'(REPLAY_LOSS_LIMIT));
+
+    replay_first_wins: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+        replay_first |-> !input_take && !(fill_take && tracker_free_q));
+
     quiet_after_reset: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
         !link_ready |-> !s1_valid && !credit_release);
 
--- a/rtl/bank/femc_bank_pkg.sv
+++ b/rtl/bank/femc_bank_pkg.sv
@@ -59,6 +59,10 @@
     localparam int WALK_DEPTH      = 4;
     localparam int SUM_WAIT_LIMIT  = 31;
 
+    // Consecutive entry-mux losses after which a waiting replay wins
+    localparam int REPLAY_LOSS_LIMIT = 4;
+    localparam int LOSS_BITS         = $clog2(REPLAY_LOSS_LIMIT + 1);
+
     // ------------------------------------------------------------------------
     // Records
     // ------------------------------------------------------------------------
--- a/rtl/bank/femc_bank_response.sv
+++ b/rtl/bank/femc_bank_response.sv
@@ -10,6 +10,7 @@
     input  logic       scan_en,
 
     input  logic       response_credit,
+    input  logic       pipe_first,
     output logic       response_available,
     input  logic       reserve_response,
 
@@ -164,12 +165,13 @@
     // goes ahead of them only when its free slots run low. A pipeline answer
     // waits in a slot reserved at the entry mux, so those slots are the
     // buffer that the other parts draw on, and the entry mux waits only when
-    // they are spent.
+    // they are spent. While a forced replay waits, the pipeline part goes
+    // first, so a slot frees in every cycle.
     always_comb begin
         grant = '0;
         if (!send_valid) begin
             grant = '0;
-        end else if (pipe_valid && (!pipe_room || !other_valid)) begin
+        end else if (pipe_valid && (!pipe_room || !other_valid || pipe_first)) begin
             grant = 3'b001;
         end else if (sum_valid && (!return_valid || !sum_last)) begin
             grant = 3'b100;
--- a/rtl/bank/femc_bank_waiter.sv
+++ b/rtl/bank/femc_bank_waiter.sv
@@ -32,6 +32,7 @@
     output logic                  replay_valid,
     output request_t              replay_request,
     input  logic                  replay_take,
+    output logic                  replay_backlog,
     input  logic                  table_empty,
 
     input  logic                  walk_read,
@@ -244,6 +245,10 @@
     assign confirm   = s4_effect.valid && s4_effect.spec_wake && r1_spec && (in_flight < 4'(REPLAY_DEPTH));
     assign r1_live   = r1_pick || confirm;
 
+    // Three waiters on their way to the entry mux force the next replay, so
+    // that a speculative wake still finds room in the replay path.
+    assign replay_backlog = (in_flight >= 4'(REPLAY_DEPTH - 1));
+
     assign walk_grant   = walk_read && !spec_read;
     assign pick_grant   = pick_valid && !spec_read && !walk_read &&
                           ((in_flight + (r1_live ? 4'd1 : 4'd0)) < 4'(REPLAY_DEPTH));
