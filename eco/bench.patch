--- a/tb/sdn_tb.sv
+++ b/tb/sdn_tb.sv
@@ -38,19 +38,28 @@
   localparam int RESET_RING = 3;
   localparam int FETCH_CHECK = 4;
   localparam int STOP = 5;
+  localparam int WAIT_STOPPED = 6;
+  localparam int WRITE_OPEN = 7;
+  localparam int LOAD_FLOW = 8;
+  localparam int FETCH_FULL = 9;
+  localparam int READ_CHECK = 10;
+
+  // LOAD with the input flowing: ring cycles before the partitions are asked
+  localparam int LOAD_FLOW_SETTLE = 200;
 
   // Register addresses
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STRENGTH0 = 8'h01;
   localparam logic [7:0] ADDR_CONTROL = 8'h05;
   localparam logic [7:0] ADDR_LOAD = 8'h03;
+  localparam logic [7:0] ADDR_GAIN_FLOOR = 8'h04;
   localparam logic [7:0] ADDR_COMMIT = 8'h08;
   localparam logic [7:0] ADDR_STATUS = 8'h09;
   localparam logic [7:0] ADDR_FETCH = 8'h0A;
   localparam logic [7:0] ADDR_FETCHED = 8'h0B;
   localparam logic [7:0] ADDR_PROFILE = 8'h40;
-  localparam logic [23:0] TOP_ID = 24'h5D4E00;
-  localparam logic [23:0] PLANE_ID = 24'h5D5000;
+  localparam logic [23:0] TOP_ID = 24'h5D4E10;
+  localparam logic [23:0] PLANE_ID = 24'h5D5010;
   localparam logic [23:0] FILLER = 24'hA5C35A;
 
   // Design ports
@@ -96,6 +105,7 @@
 
   // Run settings
   string test_name;
+  string then_name;
   string case_dir;
   int seed;
   real period_ns;
@@ -175,6 +185,8 @@
   localparam logic [7:0] OP_PARTIAL = 8'd11;
   localparam logic [7:0] OP_RESET_COMMIT = 8'd12;
   localparam logic [7:0] OP_RESET_FETCH = 8'd13;
+  localparam logic [7:0] OP_WAIT_STOPPED = 8'd14;
+  localparam logic [7:0] OP_LOAD_FLOW = 8'd15;
 
   typedef struct packed {
     logic [7:0] op;
@@ -614,6 +626,45 @@
     end
   endtask
 
+  // Poll the top's status until the input is stopped at a tile boundary
+  task automatic wait_input_stopped();
+    logic [23:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      fetch(0, 24'h000000, value);
+      polls++;
+    end while (value[1] !== 1'b1 && polls < POLL_LIMIT);
+    if (value[1] !== 1'b1)
+      fail($sformatf("input not stopped after %0d polls (top status %06h)", polls, value));
+    else
+      $display("[clk %0d] input stopped at quad %0d after %0d polls", cycle, accepted, polls);
+  endtask
+
+  // Send LOAD = 1 with the input flowing, report which partitions entered load
+  // mode, then send LOAD = 0. Whether a partition enters load mode depends on
+  // where the tile boundary falls, so it is reported and not checked; the
+  // output comparison checks that no quad is lost or changed.
+  task automatic load_while_flowing(input ring_job_t job);
+    logic [7:0] header;
+    logic [23:0] value;
+    int sent_quad;
+    string modes;
+    sent_quad = accepted;
+    packet(job.header, job.addr, job.value, header, value);
+    if (header[3])
+      fail($sformatf("LOAD sent with the input flowing at quad %0d was refused", sent_quad));
+    repeat (LOAD_FLOW_SETTLE) @(posedge ring_clk);
+    modes = "";
+    for (int s = 1; s <= 4; s++) begin
+      fetch(s, 24'h000000, value);
+      modes = {modes, $sformatf(" %0d", value[0])};
+    end
+    $display("[clk %0d] LOAD sent at quad %0d (quad %0d of its tile) with the input flowing; load mode of stations 1 to 4:%s; input at quad %0d",
+             cycle, sent_quad, sent_quad % 256, modes, accepted);
+    write_until_taken(job.header[7:5], ADDR_LOAD, 24'h000000);
+  endtask
+
   // Pull ring_rst_n low, then send reads from the first ring cycle that may carry a byte
   task automatic ring_reset_and_probe();
     @(negedge ring_clk);
@@ -714,6 +765,13 @@
       RESET_RING: push(OP_RING_RESET, '0, '0, '0, '0, '0, "");
       FETCH_CHECK: push(OP_FETCH, event_word[31:24], ADDR_FETCH, {8'h00, event_word[23:8]},
                         {24'h0, event_word[39:32]}, {24'h0, event_word[7:0]}, "FETCH_CHECK");
+      WAIT_STOPPED: push(OP_WAIT_STOPPED, '0, '0, '0, '0, '0, "");
+      WRITE_OPEN: push(OP_TAKEN, event_word[39:32], event_word[31:24], event_word[23:0], '0, '0, "");
+      LOAD_FLOW: push(OP_LOAD_FLOW, event_word[39:32], event_word[31:24], event_word[23:0], '0, '0, "");
+      FETCH_FULL: push(OP_FETCH, event_word[39:32], ADDR_FETCH, {16'h0000, event_word[31:24]}, 32'h00FFFFFF,
+                       {8'h00, event_word[23:0]}, "FETCH_CHECK");
+      READ_CHECK: push(OP_PACKET, event_word[39:32], event_word[31:24], FILLER, 32'h00FFFFFF,
+                       {8'h00, event_word[23:0]}, "READ_CHECK");
       default: fail($sformatf("no ring job for event kind %0d", kind));
     endcase
   endfunction
@@ -743,6 +801,9 @@
         OP_PACKET: begin
           packet(job.header, job.addr, job.value, header, value);
           check_job(job, note, header, value);
+          if (note == "READ_CHECK")
+            $display("[clk %0d] station %0d address %02h read %06h, expected %06h", cycle, station, job.addr,
+                     value, job.expected[23:0]);
         end
         OP_TAKEN: begin
           if (!job.header[4]) begin
@@ -762,8 +823,8 @@
           fetch(station, job.value, value);
           check_job(job, note, 8'h00, value);
           if (note == "FETCH_CHECK")
-            $display("[clk %0d] station %0d FETCHED %06h, mask %02h, expected %02h", cycle, station, value,
-                     job.mask[7:0], job.expected[7:0]);
+            $display("[clk %0d] station %0d FETCH %06h: FETCHED %06h, mask %06h, expected %06h", cycle, station,
+                     job.value, value, job.mask[23:0], job.expected[23:0]);
         end
         OP_PAIR: begin
           pk_hdr[0] = job.header;
@@ -781,6 +842,8 @@
             wait_idle(7, status);
         end
         OP_LOAD_WAIT: wait_load_mode(station);
+        OP_WAIT_STOPPED: wait_input_stopped();
+        OP_LOAD_FLOW: load_while_flowing(job);
         OP_WAIT_IDLE: wait_idle(station, status);
         OP_RING_RESET: ring_reset_and_probe();
         OP_SEND: begin
@@ -854,7 +917,7 @@
         end
         default: fail($sformatf("unknown ring job %0d", job.op));
       endcase
-      if (note != "" && note != "FETCH_CHECK" && note != last_note) begin
+      if (note != "" && note != "FETCH_CHECK" && note != "READ_CHECK" && note != last_note) begin
         $display("[clk %0d] ring: %s", cycle, note);
         last_note = note;
       end
@@ -869,7 +932,7 @@
   function automatic bit holds_input(input logic [79:0] event_word);
     int kind;
     kind = event_word[47:44];
-    return kind == WRITE_PAUSE || kind == FETCH_CHECK || kind == STOP;
+    return kind == WRITE_PAUSE || kind == FETCH_CHECK || kind == STOP || kind == FETCH_FULL || kind == READ_CHECK;
   endfunction
 
   function automatic int next_hold(input int from);
@@ -932,18 +995,21 @@
       end
       while (accepted < index)
         @(negedge clk);
-      if (accepted != index)
+      if (accepted != index && (kind == WAIT_STOPPED || kind == WRITE_OPEN))
+        fail($sformatf("event %0d for quad %0d: quad %0d accepted while the input should be stopped", e, index,
+                       accepted));
+      else if (accepted != index)
         fail($sformatf("event %0d for quad %0d came late, at quad %0d", e, index, accepted));
       if (kind != WRITE_PAUSE)
         $display("[clk %0d] event %0d: kind %0d at quad %0d (%020h)", cycle, e, kind, index, event_word);
       case (kind)
-        WRITE_PAUSE, FETCH_CHECK: begin
+        WRITE_PAUSE, FETCH_CHECK, FETCH_FULL, READ_CHECK, WAIT_STOPPED, WRITE_OPEN: begin
           push_cfg(event_word);
           ticket = jobs_pushed;
           while (jobs_done < ticket)
             @(negedge clk);
         end
-        WRITE_FLOW, RESET_RING: push_cfg(event_word);
+        WRITE_FLOW, RESET_RING, LOAD_FLOW: push_cfg(event_word);
         RESET_MAIN: begin
           if (pre_count > 0 && checking_pre) begin
             checking_pre = 1'b0;
@@ -1077,6 +1143,8 @@
     logic [7:0] top_undefined [0:7];
     logic [7:0] plane_undefined [0:7];
     logic [23:0] entry;
+    logic [23:0] floor_written;
+    logic [23:0] floor_kept;
     top_undefined = '{8'h06, 8'h07, 8'h0C, 8'h10, 8'h3F, 8'h40, 8'h80, 8'hFF};
     plane_undefined = '{8'h01, 8'h02, 8'h04, 8'h05, 8'h0C, 8'h20, 8'h3F, 8'h80};
     strengths = '{24'h001234, 24'h00ABCD, 24'h0000FF, 24'h00F00F};
@@ -1195,6 +1263,38 @@
     for (int s = 1; s <= 4; s++)
       push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000000, "load mode left");
 
+    // Gain floor outside load mode: dropped, with the sticky bit set
+    for (int s = 1; s <= 4; s++) begin
+      push_write(s, ADDR_GAIN_FLOOR, 24'h000321, "GAIN_FLOOR write outside load mode");
+      push(OP_WAIT_IDLE, {3'(s), 5'b00000}, '0, '0, '0, '0, "");
+      push_read(s, ADDR_STATUS, 24'hFFFFFF, 24'h000000, "no fresh value after a GAIN_FLOOR write");
+      push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000004, "sticky bit after a GAIN_FLOOR write outside load mode");
+      push_fetch(s, 24'h000081, 24'hFFFFFF, 24'h000000, "GAIN_FLOOR unchanged by a dropped write");
+      push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000000, "sticky bit cleared by a GAIN_FLOOR read with bit 0");
+    end
+
+    // Gain floor in load mode, limited to 32768 over all 24 bits
+    push_taken(7, ADDR_LOAD, 24'h000001);
+    push(OP_LOAD_WAIT, {3'd7, 5'b00000}, '0, '0, '0, '0, "");
+    for (int s = 1; s <= 4; s++) begin
+      floor_written = (s == 1) ? 24'h007FFF : (s == 2) ? 24'h008001 : (s == 3) ? 24'h010000 : 24'h000001;
+      floor_kept = (s == 1) ? 24'h007FFF : (s == 4) ? 24'h000001 : 24'h008000;
+      push_taken(s, ADDR_GAIN_FLOOR, floor_written);
+      push_read(s, ADDR_STATUS, 24'hFFFFFF, 24'h000000, "no fresh value after a GAIN_FLOOR write");
+      push_fetch(s, 24'h000080, 24'hFFFFFF, floor_kept, "GAIN_FLOOR read back");
+      push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000001, "status after a GAIN_FLOOR write in load mode");
+    end
+    push_taken(7, ADDR_GAIN_FLOOR, 24'hFF4000);
+    for (int s = 1; s <= 4; s++)
+      push_fetch(s, 24'h000080, 24'hFFFFFF, 24'h008000, "GAIN_FLOOR after a broadcast write above 32768");
+    for (int s = 1; s <= 4; s++)
+      push_taken(s, ADDR_GAIN_FLOOR, 24'h000100 * 24'(s));
+    for (int s = 1; s <= 4; s++)
+      push_fetch(s, 24'h0000FF, 24'hFFFFFF, 24'h1ABCDE, "bit 6 of FETCH selects the profile over the floor");
+    push_taken(7, ADDR_LOAD, 24'h000000);
+    for (int s = 1; s <= 4; s++)
+      push_fetch(s, 24'h000080, 24'hFFFFFF, 24'h000100 * 24'(s), "GAIN_FLOOR of each partition after load mode");
+
     // A gap inside a packet ends it
     push(OP_PARTIAL, {3'd0, 5'b10000}, ADDR_STRENGTH0 + 8'd3, 24'h00EEEE, 32'h00FFFFFF, {8'h00, strengths[3]},
          "a gap inside a write packet ends it");
@@ -1214,6 +1314,8 @@
     push_fetch(0, 24'h000000, 24'hFFFFFF, 24'h00000C, "top status after a main reset (searching, enable 1)");
     push_fetch(2, 24'h000000, 24'hFFFFFF, 24'h000000, "load mode off after a main reset");
     push_fetch(3, 24'h000045, 24'hFFFFFF, 24'h1F0F00 ^ 24'(3 * 24'h111), "profile kept through a main reset");
+    for (int s = 1; s <= 4; s++)
+      push_fetch(s, 24'h000080, 24'hFFFFFF, 24'h000000, "GAIN_FLOOR cleared by a main reset");
 
     // FETCH during a long main reset: it starts, clears the fresh bit and is answered after the reset
     for (int s = 0; s <= 4; s++) begin
@@ -1234,6 +1336,12 @@
     push_fetch(0, 24'h000001, 24'hFFFFFF, 24'h00000C, "enable 1 committed");
     push_write(0, ADDR_CONTROL, 24'h000000, "CONTROL write");
 
+    // Gain floor for the ring resets below
+    push_taken(4, ADDR_LOAD, 24'h000001);
+    push(OP_LOAD_WAIT, {3'd4, 5'b00000}, '0, '0, '0, '0, "");
+    push_taken(4, ADDR_GAIN_FLOOR, 24'h002222);
+    push_taken(4, ADDR_LOAD, 24'h000000);
+
     // Ring reset with bytes in flight during a crossing
     push_write(0, ADDR_STRENGTH0 + 8'd2, 24'h007777, "STRENGTH2 write before a ring reset");
     push_write(0, ADDR_CONTROL, 24'h000000, "CONTROL write before a ring reset");
@@ -1253,6 +1361,7 @@
     push_fetch(0, 24'h000000, 24'h000004, 24'h000000, "a ring reset keeps the active enable");
     push_read(0, ADDR_CONTROL, 24'hFFFFFF, 24'h1, "CONTROL after the second ring reset");
     push_fetch(4, 24'h000045, 24'hFFFFFF, 24'h1F0F00 ^ 24'(4 * 24'h111), "profile kept through a ring reset");
+    push_fetch(4, 24'h000080, 24'hFFFFFF, 24'h002222, "GAIN_FLOOR kept through a ring reset");
   endfunction
 
   task automatic run_ring();
@@ -1386,6 +1495,8 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -1411,12 +1522,30 @@
       restart_index = IDLE_RESET_QUAD;
       restart_idle = 1'b1;
     end
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {"tests/cases-1.1/", test_name};
     $display("sdn_tb: test %s, seed %0d, clk %.3f ns, ring_clk %.1f ns, phase %.3f ns", test_name, seed,
              period_ns, 2.0 * RING_HALF, ring_phase);
 
-    // Assert both resets, then release the main one first
     #0.1;
+    reset_both();
+    run_test();
+
+    // A second ring test in the same run starts from both resets, as the first did
+    if (then_name != "") begin
+      if (!(test_name == "ring" || test_name == "ringmid") || !(then_name == "ring" || then_name == "ringmid"))
+        fail($sformatf("test %s cannot follow test %s", then_name, test_name));
+      $display("[clk %0d] test %s done, %0d errors; test %s follows after both resets", cycle, test_name, errors,
+               then_name);
+      test_name = then_name;
+      case_dir = {"tests/cases-1.1/", test_name};
+      reset_both();
+      run_test();
+    end
+    finish_run();
+  end
+
+  // Assert both resets, then release the main one first
+  task automatic reset_both();
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     check_main_quiet();
@@ -1429,7 +1558,9 @@
     ring_rst_n = 1'b1;
     repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
     $display("[clk %0d] resets released", cycle);
+  endtask
 
+  task automatic run_test();
     if (test_name == "ring")
       run_ring();
     else if (test_name == "ringmid")
@@ -1437,12 +1568,11 @@
     else if (test_name == "workload" || test_name == "stalls" || test_name == "reset_main" ||
              test_name == "reset_ring" || test_name == "profile" || test_name == "commit" ||
              test_name == "markers" || test_name == "fullscale" || test_name == "zeroprof" ||
-             test_name == "flush")
+             test_name == "flush" || test_name == "floor")
       run_case();
     else
       fail($sformatf("unknown test %s", test_name));
-    finish_run();
-  end
+  endtask
 
   // Overall time limit
   initial begin
