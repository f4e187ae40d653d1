--- a/rtl/slice_pipe.sv
+++ b/rtl/slice_pipe.sv
@@ -164,22 +164,54 @@
   // A lookup goes ahead of a waiting completion, except right after another lookup
   logic                 issue;
   logic                 last_wlk;
+  logic                 walker_ready;
+  logic                 wlk_offered;
   logic                 wlk_first;
   logic                 pick_wlk;
   logic                 pick_cpl;
   logic                 pick_scrub;
   logic                 scrub_credit;
-
-  assign issue = ~read_slot;
-  assign wlk_first = wlk_valid & ~(last_wlk & cpl_valid);
-  assign pick_wlk = issue & wlk_first;
-  assign pick_cpl = issue & cpl_valid & ~wlk_first;
+  logic                 drain_turn;
 
   // The walker takes only a frame that no completion or lookup claims, and never while a completion waits at
   // the port, so a credit freed by a sent write goes to that completion. It needs four entries for its
   // write-backs and one for a completion that the port may offer in this cycle.
   assign scrub_credit = (credits >= 4'd5);
-  assign pick_scrub = issue & ~cpl_valid & ~cpl_waiting & ~wlk_valid & scrub_req & scrub_credit;
+  assign walker_ready = ~cpl_valid & ~cpl_waiting & scrub_req & scrub_credit;
+
+  // A drain turn keeps the lookup out of a frame that the walker can take
+  assign issue = ~read_slot;
+  assign wlk_offered = wlk_valid & ~(drain_turn & walker_ready);
+  assign wlk_first = wlk_offered & ~(last_wlk & cpl_valid);
+  assign pick_wlk = issue & wlk_first;
+  assign pick_cpl = issue & cpl_valid & ~wlk_first;
+  assign pick_scrub = issue & walker_ready & ~wlk_offered;
+
+  // DRAIN TURN
+  // After 56 lookup frames in a row while a drain frame is requested, the turn holds until the walker takes a
+  // frame. A controller within its line rate leaves a free frame in every 57, so it never meets the turn.
+  localparam int DRAIN_TURN_FRAMES = 56;
+
+  logic [5:0]           drain_wait;         // lookup frames in a row while a drain frame is requested
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drain_wait <= '0;
+      drain_turn <= 1'b0;
+    end else if (issue) begin
+      if (pick_scrub | ~(scrub_req & scrub_drain)) begin
+        drain_wait <= '0;
+        drain_turn <= 1'b0;
+      end else if (!drain_turn) begin
+        if (pick_wlk) begin
+          drain_wait <= drain_wait + 1'b1;
+          drain_turn <= (drain_wait == 6'(DRAIN_TURN_FRAMES - 1));
+        end else begin
+          drain_wait <= '0;
+        end
+      end
+    end
+  end
 
   assign cpl_pop = pick_cpl;
   assign wlk_pop = pick_wlk;
