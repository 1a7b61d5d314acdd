diff -ru a/rtl/sdn_gain.sv b/rtl/sdn_gain.sv
--- a/rtl/sdn_gain.sv	2026-12-21 02:03:44.063756197 +0000
+++ b/rtl/sdn_gain.sv	2026-12-21 02:04:31.673797052 +0000
@@ -14,6 +14,7 @@
   input  logic [3:0]          in_q,
   input  logic                in_real,
   input  logic [15:0]         in_scale,
+  input  logic [15:0]         floor,
   input  logic [TAGW-1:0]     in_tag,
   output logic                prof_rd,
   output logic [5:0]          prof_addr,
@@ -28,6 +29,10 @@
   import sdn_pkg::*;
 
   localparam int STAGES = GAIN_LATENCY;
+  // The gain's own stages, numbered as in release 1.0. The floor stage sits
+  // between the gain (stage 11) and the scaling multiply, and has its own
+  // clock gate; the multiply and the rounding stages keep their numbers.
+  localparam int GAIN_STAGES = STAGES - 1;
   localparam int DW = 2 * W;
   localparam int NOISE_SHIFT = 38 - 2 * W;
   localparam logic [256*6-1:0] RADIAL_TABLE = radial_table();
@@ -45,16 +50,17 @@
   endfunction
 
   logic [STAGES:1] valid;
-  logic [STAGES:1] gclk;
-  logic [STAGES-1:0] gate_enable;
+  logic [GAIN_STAGES:1] gclk;
+  logic [GAIN_STAGES-1:0] gate_enable;
+  logic floor_gclk;
 
   // Bins, tags and real flags travel with every stage. The per-stage arrays
   // are packed because each stage has its own gated clock, which an unpacked
   // array would turn into a memory with one write port a clock.
-  logic [STAGES-2:1][W-1:0] re;
-  logic [STAGES-2:1][W-1:0] im;
-  logic [STAGES-1:1] real_bin;
-  logic [STAGES-1:1][TAGW-1:0] tag;
+  logic [GAIN_STAGES-2:1][W-1:0] re;
+  logic [GAIN_STAGES-2:1][W-1:0] im;
+  logic [GAIN_STAGES-1:1] real_bin;
+  logic [GAIN_STAGES-1:1][TAGW-1:0] tag;
 
   // Profile read control
   logic read_slot;
@@ -85,6 +91,13 @@
   logic [15:0] reciprocal;
   logic [31:0] gain_product;
   logic [15:0] gain;
+
+  // Floor stage
+  logic signed [W-1:0] floor_re;
+  logic signed [W-1:0] floor_im;
+  logic floor_real;
+  logic [TAGW-1:0] floor_tag;
+  logic [15:0] floor_gain;
   logic signed [W+15:0] re_product;
   logic signed [W+15:0] im_product;
 
@@ -97,10 +110,20 @@
     end
   end
 
-  // Gate each stage by the valid that enters it
-  assign gate_enable = {valid[STAGES-1:1], in_valid};
+  // Gate each stage by the valid that enters it. Up to the gain, stage k
+  // takes valid k-1; the floor stage takes valid 11, and the multiply and
+  // rounding stages (12 and 13) take valids 12 and 13, one cycle later than
+  // in release 1.0.
+  assign gate_enable = {valid[GAIN_STAGES:12], valid[10:1], in_valid};
+
+  sdn_clock_gate u_floor_gate (
+    .clk         (clk),
+    .enable      (valid[11]),
+    .test_enable (scan_en),
+    .gclk        (floor_gclk)
+  );
 
-  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
+  for (genvar k = 1; k <= GAIN_STAGES; k++) begin : g_gate
     sdn_clock_gate u_gate (
       .clk         (clk),
       .enable      (gate_enable[k-1]),
@@ -119,20 +142,26 @@
   // Even stages hold the bin inverted, because the kit's flip-flop has only
   // an inverted output and a plain shift would need an inverter a bit. The
   // multiply reads stage 11, which holds it true.
-  for (genvar k = 2; k < STAGES - 1; k++) begin : g_carry_bin
+  for (genvar k = 2; k < GAIN_STAGES - 1; k++) begin : g_carry_bin
     always_ff @(posedge gclk[k]) begin
       re[k] <= ~re[k-1];
       im[k] <= ~im[k-1];
     end
   end
 
-  for (genvar k = 2; k < STAGES; k++) begin : g_carry_tag
+  for (genvar k = 2; k < GAIN_STAGES - 1; k++) begin : g_carry_tag
     always_ff @(posedge gclk[k]) begin
       real_bin[k] <= real_bin[k-1];
       tag[k] <= tag[k-1];
     end
   end
 
+  // The multiply stage takes the tag and the real flag from the floor stage
+  always_ff @(posedge gclk[GAIN_STAGES-1]) begin
+    real_bin[GAIN_STAGES-1] <= floor_real;
+    tag[GAIN_STAGES-1] <= floor_tag;
+  end
+
   // Classify the slot. Slots 3, 6, 7 and 12 to 15 hold ky = 16 - ky of an
   // earlier read slot of the column, so they take its profile entry from the
   // register keyed by f(ky).
@@ -247,10 +276,19 @@
 
   assign gain = gain_product[31:16];
 
+  // Floor the gain, G' = max(G, floor), and carry the bin with it
+  always_ff @(posedge floor_gclk) begin
+    floor_gain <= (gain < floor) ? floor : gain;
+    floor_re <= re[11];
+    floor_im <= im[11];
+    floor_real <= real_bin[11];
+    floor_tag <= tag[11];
+  end
+
   // Scale the bin
   always_ff @(posedge gclk[12]) begin
-    re_product <= $signed(re[11]) * $signed({1'b0, gain});
-    im_product <= $signed(im[11]) * $signed({1'b0, gain});
+    re_product <= floor_re * $signed({1'b0, floor_gain});
+    im_product <= floor_im * $signed({1'b0, floor_gain});
   end
 
   // Round
diff -ru a/rtl/sdn_pkg.sv b/rtl/sdn_pkg.sv
--- a/rtl/sdn_pkg.sv	2026-12-21 02:03:44.063900804 +0000
+++ b/rtl/sdn_pkg.sv	2026-12-21 02:04:31.657884901 +0000
@@ -5,7 +5,7 @@
   // Unit latencies
   localparam int FFT_FWD_LATENCY = 22;
   localparam int FFT_INV_LATENCY = 22;
-  localparam int GAIN_LATENCY = 13;
+  localparam int GAIN_LATENCY = 14;
   localparam int WINDOW_ANALYSIS_LATENCY = 3;
   localparam int WINDOW_SYNTHESIS_LATENCY = 3;
 
diff -ru a/rtl/sdn_plane.sv b/rtl/sdn_plane.sv
--- a/rtl/sdn_plane.sv	2026-12-21 02:03:44.063952645 +0000
+++ b/rtl/sdn_plane.sv	2026-12-21 02:04:31.685068359 +0000
@@ -131,6 +131,7 @@
   // Ring commands
   logic        cmd_valid;
   logic [1:0]  cmd_kind;
+  logic [15:0] gain_floor;
   logic [7:0]  cmd_addr;
   logic [23:0] cmd_data;
   logic        cmd_done;
@@ -317,6 +318,7 @@
     .in_q       (bin_q),
     .in_real    (column_real),
     .in_scale   (bin_scale),
+    .floor      (gain_floor),
     .in_tag     (bin_last),
     .prof_rd    (prof_rd),
     .prof_addr  (prof_addr),
@@ -478,7 +480,8 @@
     .hold       (hold),
     .prof_rd    (prof_rd),
     .prof_addr  (prof_addr),
-    .prof_rdata (prof_rdata)
+    .prof_rdata (prof_rdata),
+    .gain_floor (gain_floor)
   );
 
   // Ring station and crossing
diff -ru a/rtl/sdn_plane_control.sv b/rtl/sdn_plane_control.sv
--- a/rtl/sdn_plane_control.sv	2026-12-21 02:03:44.064007040 +0000
+++ b/rtl/sdn_plane_control.sv	2026-12-21 02:04:31.679604894 +0000
@@ -20,11 +20,17 @@
   // gain profile port, served first
   input  logic        prof_rd,
   input  logic [5:0]  prof_addr,
-  output logic [20:0] prof_rdata
+  output logic [20:0] prof_rdata,
+
+  // gain floor, 1.0 = 32768
+  output logic [15:0] gain_floor
 );
 
   localparam logic [1:0] KIND_PROFILE = 2'd0;
   localparam logic [1:0] KIND_LOAD    = 2'd1;
+  localparam logic [1:0] KIND_FETCH   = 2'd2;
+  localparam logic [1:0] KIND_FLOOR   = 2'd3;
+  localparam logic [23:0] FLOOR_MAX   = 24'd32768;
 
   logic [2:0]  tiles;
   logic        busy;
@@ -57,7 +63,7 @@
   // Take each command once: cmd_valid falls in the cycle after cmd_done
   assign command       = cmd_valid & ~cmd_done & ~fetch_pending;
   assign profile_write = command & (cmd_kind == KIND_PROFILE) & load_active & ~prof_rd;
-  assign fetch         = cmd_kind[1];
+  assign fetch         = (cmd_kind == KIND_FETCH);
   assign profile_read  = command & fetch & cmd_data[6] & ~prof_rd;
 
   always_ff @(posedge clk) begin
@@ -67,6 +73,7 @@
       load_request  <= 1'b0;
       load_active   <= 1'b0;
       refused       <= 1'b0;
+      gain_floor    <= 16'd0;
     end else begin
       cmd_done      <= 1'b0;
       fetch_pending <= profile_read;
@@ -95,7 +102,18 @@
             end
             cmd_done <= 1'b1;
           end
-          // FETCH, the only other kind
+          // The gain floor, written in load mode only, at most 1.0
+          KIND_FLOOR: begin
+            if (!load_active) begin
+              refused <= 1'b1;
+            end else if (cmd_data > FLOOR_MAX) begin
+              gain_floor <= 16'(FLOOR_MAX);
+            end else begin
+              gain_floor <= cmd_data[15:0];
+            end
+            cmd_done <= 1'b1;
+          end
+          // FETCH
           default: begin
             if (!cmd_data[6]) begin
               if (cmd_data[0]) begin
@@ -113,6 +131,8 @@
   always_ff @(posedge clk) begin
     if (fetch_pending) begin
       cmd_rdata <= {3'd0, sram_rdata};
+    end else if (command && fetch && !cmd_data[6] && cmd_data[7]) begin
+      cmd_rdata <= {8'd0, gain_floor};
     end else if (command && fetch && !cmd_data[6]) begin
       cmd_rdata <= {21'd0, refused, busy, load_active};
     end
diff -ru a/rtl/sdn_plane_ring.sv b/rtl/sdn_plane_ring.sv
--- a/rtl/sdn_plane_ring.sv	2026-12-21 02:03:44.064094356 +0000
+++ b/rtl/sdn_plane_ring.sv	2026-12-21 02:04:31.683675411 +0000
@@ -23,9 +23,11 @@
   localparam logic [1:0] KIND_PROFILE = 2'd0;
   localparam logic [1:0] KIND_LOAD = 2'd1;
   localparam logic [1:0] KIND_FETCH = 2'd2;
+  localparam logic [1:0] KIND_FLOOR = 2'd3;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_LOAD = 8'h03;
+  localparam logic [7:0] ADDR_GAIN_FLOOR = 8'h04;
   localparam logic [7:0] ADDR_STATUS = 8'h09;
   localparam logic [7:0] ADDR_FETCH = 8'h0A;
   localparam logic [7:0] ADDR_FETCHED = 8'h0B;
@@ -77,10 +79,13 @@
       start_kind = KIND_LOAD;
     end else if (write_addr == ADDR_FETCH) begin
       start_kind = KIND_FETCH;
+    end else if (write_addr == ADDR_GAIN_FLOOR) begin
+      start_kind = KIND_FLOOR;
     end
   end
 
-  assign start = write_valid && (profile_write || write_addr == ADDR_LOAD || write_addr == ADDR_FETCH);
+  assign start = write_valid && (profile_write || write_addr == ADDR_LOAD || write_addr == ADDR_FETCH
+                                 || write_addr == ADDR_GAIN_FLOOR);
 
   sdn_cdc_handshake #(
     .WIDTH       (34),
@@ -124,7 +129,7 @@
   // Read registers
   always_comb begin
     case (read_addr)
-      ADDR_ID:      read_data = 24'h5D5000 + {22'd0, part_id};
+      ADDR_ID:      read_data = 24'h5D5010 + {22'd0, part_id};
       ADDR_STATUS:  read_data = {22'd0, fresh, busy};
       ADDR_FETCHED: read_data = {{(24 - FETCHED_WIDTH){1'b0}}, fetched};
       default:      read_data = 24'd0;
diff -ru a/rtl/sdn_top_ring.sv b/rtl/sdn_top_ring.sv
--- a/rtl/sdn_top_ring.sv	2026-12-21 02:03:44.064759354 +0000
+++ b/rtl/sdn_top_ring.sv	2026-12-21 02:04:31.685288305 +0000
@@ -143,7 +143,7 @@
   // Read registers
   always_comb begin
     case (read_addr)
-      ADDR_ID:        read_data = 24'h5D4E00;
+      ADDR_ID:        read_data = 24'h5D4E10;
       ADDR_STRENGTH0: read_data = {8'd0, strength[0]};
       ADDR_STRENGTH1: read_data = {8'd0, strength[1]};
       ADDR_STRENGTH2: read_data = {8'd0, strength[2]};
