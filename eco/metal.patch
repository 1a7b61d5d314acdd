diff -ruN a/rtl/sdn_plane_ring.sv b/rtl/sdn_plane_ring.sv
--- a/rtl/sdn_plane_ring.sv
+++ b/rtl/sdn_plane_ring.sv
@@ -58,6 +58,7 @@
     .clk         (ring_clk),
     .rst_n       (ring_rst_n),
     .station     ({1'b0, part_id} + 3'd1),
+    .broadcasts_open (1'b1),
     .in_valid    (ring_in_valid),
     .in_data     (ring_in_data),
     .out_valid   (ring_out_valid),
@@ -128,7 +129,9 @@
   end
 
   // Revision field of ID, from tie cells that a metal-only change can turn
-  sdn_revision u_revision (
+  sdn_revision #(
+    .VALUE (4'd2)
+  ) u_revision (
     .revision (revision)
   );
 
diff -ruN a/rtl/sdn_ring_station.sv b/rtl/sdn_ring_station.sv
--- a/rtl/sdn_ring_station.sv
+++ b/rtl/sdn_ring_station.sv
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic [2:0]  station,
+  input  logic        broadcasts_open,
 
   input  logic        in_valid,
   input  logic [7:0]  in_data,
@@ -30,6 +31,8 @@
   logic        header_write;
   logic        header_match;
   logic        header_broadcast;
+  logic        header_refused;
+  logic        broadcast_held;
   logic        write_addressed;
   logic        refuse;
   logic        write_accepted;
@@ -46,7 +49,15 @@
   assign header_write = in_data[4];
   assign header_match = (in_data[7:5] == station);
   assign header_broadcast = BROADCAST && (in_data[7:5] == ALL_PARTITIONS);
-  assign write_addressed = header_write && (header_match || header_broadcast);
+  assign header_refused = in_data[3];
+  // A partition station takes no write whose header arrives refused, and
+  // forwards it unchanged (release 1.5)
+  assign write_addressed = header_write && (header_match || header_broadcast)
+                           && !(BROADCAST && header_refused);
+  // Station 0 refuses every broadcast write that passes it unless its ring
+  // registers say that the input is stopped (release 1.5)
+  assign broadcast_held = !BROADCAST && armed && header_write && (in_data[7:5] == ALL_PARTITIONS)
+                          && !broadcasts_open;
   assign refuse = armed && write_addressed && busy;
 
   // Arm at an idle input. A station released inside a stream must not take a
@@ -116,7 +127,7 @@
     next_byte = in_data;
     if (rst_n) begin
       if (header) begin
-        next_byte[3] = in_data[3] | refuse;
+        next_byte[3] = in_data[3] | refuse | broadcast_held;
       end else if (read_hit && position == 3'd2) begin
         next_byte = reply[23:16];
       end else if (read_hit && position == 3'd3) begin
diff -ruN a/rtl/sdn_top_ring.sv b/rtl/sdn_top_ring.sv
--- a/rtl/sdn_top_ring.sv
+++ b/rtl/sdn_top_ring.sv
@@ -51,6 +51,7 @@
   logic [3:0]  fetched;
   logic        fresh;
   logic [3:0]  revision;
+  logic        broadcasts_open;
 
   sdn_ring_station #(
     .BROADCAST (1'b0)
@@ -58,6 +59,7 @@
     .clk         (ring_clk),
     .rst_n       (ring_rst_n),
     .station     (3'd0),
+    .broadcasts_open (broadcasts_open),
     .in_valid    (ring_in_valid),
     .in_data     (ring_in_data),
     .out_valid   (ring_out_valid),
@@ -139,10 +141,21 @@
     end else if (read_valid && read_addr == ADDR_FETCHED) begin
       fresh <= 1'b0;
     end
+    // A commit or a fetch clears the stopped bit as the crossing takes it, so
+    // that only a fetch completed after it can set the bit again (release 1.5)
+    if ((commit_start || fetch_start) && !busy) begin
+      fetched[1] <= 1'b0;
+    end
   end
 
+  // Broadcast writes pass station 0 only while CONTROL reads 0 and the
+  // fetched status says that the input is stopped (release 1.5)
+  assign broadcasts_open = !enable && fetched[1];
+
   // Revision field of ID, from tie cells that a metal-only change can turn
-  sdn_revision u_revision (
+  sdn_revision #(
+    .VALUE (4'd2)
+  ) u_revision (
     .revision (revision)
   );
 
