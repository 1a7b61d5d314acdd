--- a/rtl/sdn_ola.sv
+++ b/rtl/sdn_ola.sv
@@ -189,12 +189,13 @@
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
     sdn_sram_256x64 u_sram (
-      .clk   (clk),
-      .ce    (sram_ce[b]),
-      .we    (sram_we[b]),
-      .addr  (sram_addr[b]),
-      .wdata (sum_word),
-      .rdata (sram_rdata[b])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .ce          (sram_ce[b]),
+      .we          (sram_we[b]),
+      .addr        (sram_addr[b]),
+      .wdata       (sum_word),
+      .rdata       (sram_rdata[b])
     );
   end
 
--- a/rtl/sdn_plane.sv
+++ b/rtl/sdn_plane.sv
@@ -469,6 +469,7 @@
   sdn_plane_control u_control (
     .clk        (clk),
     .rst_n      (reset_n),
+    .scan_en    (scan_en),
     .cmd_valid  (cmd_valid),
     .cmd_kind   (cmd_kind),
     .cmd_addr   (cmd_addr),
--- a/rtl/sdn_plane_control.sv
+++ b/rtl/sdn_plane_control.sv
@@ -3,6 +3,7 @@
 module sdn_plane_control (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // ring commands in the clk domain
   input  logic        cmd_valid,
@@ -144,12 +145,13 @@
   assign sram_addr = prof_rd ? prof_addr : (profile_write ? cmd_addr[5:0] : cmd_data[5:0]);
 
   sdn_sram_64x21 u_profile (
-    .clk   (clk),
-    .ce    (sram_ce),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (cmd_data[20:0]),
-    .rdata (sram_rdata)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (sram_ce),
+    .we          (sram_we),
+    .addr        (sram_addr),
+    .wdata       (cmd_data[20:0]),
+    .rdata       (sram_rdata)
   );
 
   assign prof_rdata = sram_rdata;
--- a/rtl/sdn_sram_256x34.sv
+++ b/rtl/sdn_sram_256x34.sv
@@ -2,6 +2,7 @@
 
 module sdn_sram_256x34 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -9,12 +10,23 @@
   output logic [33:0] rdata
 );
 
+  logic macro_clk;
+
+  // Clock the macro only in cycles that access it. Its read data holds while
+  // it is disabled, so no output changes.
+  sdn_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_256x34 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
--- a/rtl/sdn_sram_256x64.sv
+++ b/rtl/sdn_sram_256x64.sv
@@ -2,6 +2,7 @@
 
 module sdn_sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -9,12 +10,23 @@
   output logic [63:0] rdata
 );
 
+  logic macro_clk;
+
+  // Clock the macro only in cycles that access it. Its read data holds while
+  // it is disabled, so no output changes.
+  sdn_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
--- a/rtl/sdn_sram_64x21.sv
+++ b/rtl/sdn_sram_64x21.sv
@@ -2,6 +2,7 @@
 
 module sdn_sram_64x21 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [5:0]  addr,
@@ -9,12 +10,23 @@
   output logic [20:0] rdata
 );
 
+  logic macro_clk;
+
+  // Clock the macro only in cycles that access it. Its read data holds while
+  // it is disabled, so no output changes.
+  sdn_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
+
   fakeram7_64x21 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce)
   );
 
--- a/rtl/sdn_transpose.sv
+++ b/rtl/sdn_transpose.sv
@@ -149,12 +149,13 @@
 
   for (genvar b = 0; b < 2; b++) begin : g_buffer
     sdn_sram_256x34 u_sram (
-      .clk   (clk),
-      .ce    (sram_ce[b]),
-      .we    (sram_we[b]),
-      .addr  (sram_addr[b]),
-      .wdata (sram_wdata),
-      .rdata (sram_rdata[b])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .ce          (sram_ce[b]),
+      .we          (sram_we[b]),
+      .addr        (sram_addr[b]),
+      .wdata       (sram_wdata),
+      .rdata       (sram_rdata[b])
     );
   end
 
