--- a/rtl/sdn_top_config.sv
+++ b/rtl/sdn_top_config.sv
@@ -46,7 +46,11 @@
       commit_seen   <= commit_valid;
       fetch_seen    <= fetch_valid;
       pending_valid <= commit_take | (pending_valid & !config_load);
-      commit_done   <= config_load;
+      // Acknowledge an activation only while a taken commit stands. A ring
+      // reset can withdraw the commit, and its late activation must not
+      // answer the next request, which comes many cycles after commit_seen
+      // falls.
+      commit_done   <= config_load & commit_seen;
       fetch_done    <= fetch_take;
     end
   end
--- a/rtl/sdn_top_reset.sv
+++ b/rtl/sdn_top_reset.sv
@@ -35,18 +35,18 @@
   );
 
   // Pipe the main reset through two stages, the second one for each
-  // destination, so that the top and all four partitions leave reset on the
-  // same edge
+  // destination. Each partition registers it once more at its pin, so the
+  // partitions leave reset one edge after the top's logic.
   always_ff @(posedge clk) begin
     main_stage  <= main_sync_n;
     top_rst_n   <= main_stage;
     plane_rst_n <= {4{main_stage}};
   end
 
-  // The ring has no flow control, so a byte sent on the first ring edge after
-  // the synchronizer releases must find every station out of reset. Its
-  // reset therefore goes to all stations without pipeline stages, which the
-  // 5 ns period allows.
+  // Send the ring reset to station 0 and to the partition pins without
+  // stages, which the 5 ns period allows. Each partition registers it once
+  // more at its pin, so its station leaves reset one ring edge after
+  // station 0.
   assign top_ring_rst_n   = ring_sync_n;
   assign plane_ring_rst_n = {4{ring_sync_n}};
 
