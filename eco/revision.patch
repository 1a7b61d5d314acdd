diff -ruN a/rtl/sdn_plane_ring.sv b/rtl/sdn_plane_ring.sv
--- a/rtl/sdn_plane_ring.sv
+++ b/rtl/sdn_plane_ring.sv
@@ -50,6 +50,7 @@
   logic [33:0]              command;
   logic [FETCHED_WIDTH-1:0] fetched;
   logic                     fresh;
+  logic [3:0]               revision;
 
   sdn_ring_station #(
     .BROADCAST (1'b1)
@@ -126,10 +127,15 @@
     end
   end
 
+  // Revision field of ID, from tie cells that a metal-only change can turn
+  sdn_revision u_revision (
+    .revision (revision)
+  );
+
   // Read registers
   always_comb begin
     case (read_addr)
-      ADDR_ID:      read_data = 24'h5D5010 + {22'd0, part_id};
+      ADDR_ID:      read_data = {16'h5D50, revision, 2'd0, part_id};
       ADDR_STATUS:  read_data = {22'd0, fresh, busy};
       ADDR_FETCHED: read_data = {{(24 - FETCHED_WIDTH){1'b0}}, fetched};
       default:      read_data = 24'd0;
diff -ruN a/rtl/sdn_revision.sv b/rtl/sdn_revision.sv
--- a/rtl/sdn_revision.sv
+++ b/rtl/sdn_revision.sv
@@ -0,0 +1,29 @@
+// Revision field of an ID register, bits [7:4]
+//
+// Each bit has a tie-high and a tie-low cell of the kit, and one of them
+// drives the read mux. A later metal-only change turns a bit by moving the
+// mux's input wire from one cell to the other, without adding a cell. Both
+// cells are kept through synthesis, the unused one with an open output.
+
+module sdn_revision #(
+  parameter logic [3:0] VALUE = 4'd1
+) (
+  output logic [3:0] revision
+);
+
+  for (genvar b = 0; b < 4; b++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
+      .H (high)
+    );
+
+    (* keep *) TIELOx1_ASAP7_75t_R u_low (
+      .L (low)
+    );
+
+    assign revision[b] = VALUE[b] ? high : low;
+  end
+
+endmodule
diff -ruN a/rtl/sdn_top_ring.sv b/rtl/sdn_top_ring.sv
--- a/rtl/sdn_top_ring.sv
+++ b/rtl/sdn_top_ring.sv
@@ -50,6 +50,7 @@
   logic        command_valid;
   logic [3:0]  fetched;
   logic        fresh;
+  logic [3:0]  revision;
 
   sdn_ring_station #(
     .BROADCAST (1'b0)
@@ -140,10 +141,15 @@
     end
   end
 
+  // Revision field of ID, from tie cells that a metal-only change can turn
+  sdn_revision u_revision (
+    .revision (revision)
+  );
+
   // Read registers
   always_comb begin
     case (read_addr)
-      ADDR_ID:        read_data = 24'h5D4E10;
+      ADDR_ID:        read_data = {16'h5D4E, revision, 4'h0};
       ADDR_STRENGTH0: read_data = {8'd0, strength[0]};
       ADDR_STRENGTH1: read_data = {8'd0, strength[1]};
       ADDR_STRENGTH2: read_data = {8'd0, strength[2]};
