--- a/rtl/bank/femc_bank_entry.sv
+++ b/rtl/bank/femc_bank_entry.sv
@@ -149,18 +149,35 @@
     // Entry mux
     // ------------------------------------------------------------------------
 
-    // Fill return first, then new input, then a replay.
-    logic input_ready;
-    logic replay_ready;
+    // Fill return first, then new input, then a replay. A replay that has
+    // lost the mux REPLAY_LOSS_LIMIT cycles in a row goes first, and holds
+    // fills and new input until it is taken.
+    logic                 input_ready;
+    logic                 replay_ready;
+    logic                 replay_first;
+    logic [LOSS_BITS-1:0] replay_losses;
 
-    assign fill_take    = link_ready && fill_valid && fill_resources_ok;
+    assign replay_first = replay_valid && (replay_losses == LOSS_BITS'(REPLAY_LOSS_LIMIT));
 
-    assign input_ready  = link_ready && !fill_take && input_resources_ok;
+    assign fill_take    = link_ready && !replay_first && fill_valid && fill_resources_ok;
+
+    assign input_ready  = link_ready && !replay_first && !fill_take && input_resources_ok;
     assign input_take   = input_valid && input_ready;
 
     assign replay_ready = link_ready && !fill_take && !input_take && replay_resources_ok;
     assign replay_take  = replay_valid && replay_ready;
 
+    // Loss count
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            replay_losses <= '0;
+        end else if (!replay_valid || replay_take) begin
+            replay_losses <= '0;
+        end else if (link_ready && !replay_first) begin
+            replay_losses <= replay_losses + 1'b1;
+        end
+    end
+
     assign credit_release = input_take;
     assign s1_valid       = fill_take || input_take || replay_take;
 
@@ -236,6 +253,12 @@
     one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
         $onehot0({fill_take, input_take, replay_take}));
 
+    losses_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+        replay_losses <= LOSS_BITS'(REPLAY_LOSS_LIMIT));
+
+    replay_first_wins: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+        replay_first |-> !fill_take && !input_take);
+
     quiet_after_reset: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
         !link_ready |-> !s1_valid && !credit_release);
 
--- a/rtl/bank/femc_bank_pkg.sv
+++ b/rtl/bank/femc_bank_pkg.sv
@@ -56,6 +56,10 @@
     localparam int REPLAY_DEPTH   = 4;
     localparam int WALK_DEPTH     = 4;
 
+    // Consecutive entry-mux losses after which a waiting replay wins
+    localparam int REPLAY_LOSS_LIMIT = 4;
+    localparam int LOSS_BITS         = $clog2(REPLAY_LOSS_LIMIT + 1);
+
     // ------------------------------------------------------------------------
     // Records
     // ------------------------------------------------------------------------
