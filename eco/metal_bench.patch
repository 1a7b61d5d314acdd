diff -ruN a/tb/sdn_tb.sv b/tb/sdn_tb.sv
--- a/tb/sdn_tb.sv
+++ b/tb/sdn_tb.sv
@@ -58,8 +58,9 @@
   localparam logic [7:0] ADDR_FETCH = 8'h0A;
   localparam logic [7:0] ADDR_FETCHED = 8'h0B;
   localparam logic [7:0] ADDR_PROFILE = 8'h40;
-  localparam logic [23:0] TOP_ID = 24'h5D4E10;
-  localparam logic [23:0] PLANE_ID = 24'h5D5010;
+  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [23:0] TOP_ID = 24'h5D4E20;
+  localparam logic [23:0] PLANE_ID = 24'h5D5020;
   localparam logic [23:0] FILLER = 24'hA5C35A;
 
   // Design ports
@@ -155,6 +156,7 @@
   longint long_hold_end = 0;
   bit long_hold_done = 1'b0;
   int restart_index = -1;
+  bit restarting = 1'b0;
   int restart_cycles = MAIN_RESET_CYCLES;
   bit restart_idle = 1'b0;
   bit withdraw = 1'b0;
@@ -207,6 +209,8 @@
   localparam logic [7:0] OP_RESET_FETCH = 8'd13;
   localparam logic [7:0] OP_WAIT_STOPPED = 8'd14;
   localparam logic [7:0] OP_LOAD_FLOW = 8'd15;
+  localparam logic [7:0] OP_CHECK = 8'd16;
+  localparam logic [7:0] OP_CLOSE = 8'd17;
 
   typedef struct packed {
     logic [7:0] op;
@@ -241,6 +245,32 @@
   logic [7:0] rt_addr [0:15];
   logic [23:0] rt_data [0:15];
 
+  // Release 1.5: station 0 refuses every broadcast write unless CONTROL reads 0
+  // and FETCHED [1] is 1. The bench keeps both from the packets that come back.
+  // FETCHED [1] is cleared as a COMMIT or FETCH is taken and known again only
+  // once FETCHED is read.
+  localparam int STOPPED_CLEAR = 0;
+  localparam int STOPPED_PENDING = 1;
+  localparam int STOPPED_SET = 2;
+  bit control_zero = 1'b0;
+  int stopped_state = STOPPED_CLEAR;
+  bit fetched_since_reset = 1'b0;
+  bit hub_opened = 1'b0;
+  logic hub_saved_control = 1'b1;
+  int hub_opens = 0;
+  int closed_broadcasts = 0;
+  logic [7:0] returned_bytes [0:4];
+  int returned_count = 0;
+
+  // Sticky refused bits that release 1.4 set and release 1.5 does not: a
+  // PROFILE or GAIN_FLOOR broadcast refused at station 0 is taken by no
+  // partition. Expectations of the cases move where only such a write set it.
+  bit load_shadow [1:4];
+  bit sticky_own [1:4];
+  bit sticky_lost [1:4];
+  bit sticky_moved [1:4];
+  int moved_expectations = 0;
+
   // Report a failed check
   function automatic void fail(input string text);
     errors++;
@@ -253,6 +283,8 @@
   endfunction
 
   function automatic void finish_run();
+    $display("release 1.5: CONTROL = 0 committed %0d times for broadcast writes, %0d broadcasts seen refused at station 0, %0d expectations moved",
+             hub_opens, closed_broadcasts, moved_expectations);
     $display("summary: test %s, %0d quads accepted, %0d outputs checked, %0d clk cycles, %0d errors",
              test_name, accepted, outputs, cycle, errors);
     if (errors == 0)
@@ -477,7 +509,9 @@
     string name;
     known = '{"stripe_hold", "commit_timing", "credit_trickle", "drain_restart", "input_bursts", "scale_pileup",
               "tile_end_pause", "output_phases", "search_junk", "reset_tile_start", "reset_held",
-              "fullscale_patterns"};
+              "fullscale_patterns", "load_phases", "stop_procedure", "fetched_clear", "fetch_load_reset",
+              "load_zero_way_out", "single_load", "station7_kinds", "reset_main_broadcast",
+              "reset_ring_broadcast"};
     also_list.delete();
     void'($value$plusargs("also=%s", also_name));
     name = "";
@@ -713,10 +747,12 @@
     trial_reset();
 
     // Set a gain of 1.0 in every partition
+    open_broadcasts();
     write_until_taken(7, ADDR_LOAD, 24'h000001);
     wait_load_mode(7);
     write_until_taken(7, FLOOR_REGISTER, 24'h008000);
     write_until_taken(7, ADDR_LOAD, 24'h000000);
+    close_broadcasts();
     $display("[clk %0d] fullscale_patterns: GAIN_FLOOR 32768 in every partition", cycle);
 
     for (int stripe = 0; stripe < PATTERN_STRIPES; stripe++) begin
@@ -913,6 +949,551 @@
     manual_input = 1'b0;
   endtask
 
+  // Checks of release 1.5
+  //
+  // Each runs as one job of the ring agent, so that no case packet comes
+  // between its packets. The streaming ones start at a quad of the case (of its
+  // second pass where the run restarts it) in a stretch without case events.
+  localparam logic [7:0] CHECK_LOAD_PHASES = 8'd1;
+  localparam logic [7:0] CHECK_STOP_PROCEDURE = 8'd2;
+  localparam logic [7:0] CHECK_FETCHED_CLEAR = 8'd3;
+  localparam logic [7:0] CHECK_FETCH_LOAD_STOP = 8'd4;
+  localparam logic [7:0] CHECK_FETCH_LOAD_RESET = 8'd5;
+  localparam logic [7:0] CHECK_LOAD_ZERO_WAY_OUT = 8'd6;
+  localparam logic [7:0] CHECK_SINGLE_LOAD = 8'd7;
+  localparam logic [7:0] CHECK_STATION7_KINDS = 8'd8;
+  localparam logic [7:0] CHECK_RESET_MAIN_BROADCAST = 8'd9;
+  localparam int PHASE_GAP = 16;
+  localparam int PHASE_STATUS_EVERY = 128;
+  localparam int BUSY_STATION = 3;
+  localparam int STALL_WAIT = 2000;
+  localparam int RESUME_LIMIT = 20000;
+  localparam int KIND_ENTRY = 9;
+
+  // Push a check and wait for it
+  task automatic run_check(input logic [7:0] code);
+    int ticket;
+    push(OP_CHECK, '0, code, '0, '0, '0, "");
+    ticket = jobs_pushed;
+    while (jobs_done < ticket)
+      @(negedge clk);
+  endtask
+
+  // Wait for a quad of the case's last pass
+  task automatic wait_stream(input int quad);
+    while (in_count == 0 || restart_index >= 0 || restarting || accepted < quad)
+      @(negedge clk);
+  endtask
+
+  initial begin
+    #0.2;
+    fork
+      if (also("load_phases")) begin
+        wait_stream(256);
+        run_check(CHECK_LOAD_PHASES);
+      end
+      if (also("stop_procedure")) begin
+        wait_stream(3 * 256 + 16);
+        run_check(CHECK_STOP_PROCEDURE);
+      end
+      if (also("load_zero_way_out")) begin
+        wait_stream(24 * 256 + 16);
+        run_check(CHECK_LOAD_ZERO_WAY_OUT);
+      end
+      if (also("single_load")) begin
+        wait_stream(2 * 256 + 176);
+        run_check(CHECK_SINGLE_LOAD);
+      end
+      if (also("station7_kinds")) begin
+        wait_stream(2 * 256 + 16);
+        run_check(CHECK_STATION7_KINDS);
+      end
+    join
+  end
+
+  task automatic perform_check(input logic [7:0] code);
+    case (code)
+      CHECK_LOAD_PHASES: check_load_phases();
+      CHECK_STOP_PROCEDURE: check_stop_procedure();
+      CHECK_FETCHED_CLEAR: check_fetched_clear();
+      CHECK_FETCH_LOAD_STOP: begin
+        $display("[clk %0d] fetch_load_reset: steps 1 and 2 of the procedure with the input held at quad %0d", cycle,
+                 accepted);
+        commit_control(1'b0);
+        wait_input_stopped();
+      end
+      CHECK_FETCH_LOAD_RESET: check_fetch_load_reset();
+      CHECK_LOAD_ZERO_WAY_OUT: check_load_zero_way_out();
+      CHECK_SINGLE_LOAD: check_single_load();
+      CHECK_STATION7_KINDS: check_station7_kinds();
+      CHECK_RESET_MAIN_BROADCAST: check_reset_main_broadcast();
+      default: fail($sformatf("unknown check %0d", code));
+    endcase
+  endtask
+
+  // Helpers
+  task automatic commit_control(input logic enable);
+    write_until_taken(0, ADDR_CONTROL, {23'd0, enable});
+    write_until_taken(0, ADDR_COMMIT, 24'h000000);
+  endtask
+
+  task automatic broadcast(input logic [7:0] addr, input logic [23:0] value, output bit refused);
+    logic [7:0] header;
+    logic [23:0] returned;
+    packet({3'd7, 5'b10000}, addr, value, header, returned);
+    refused = header[3];
+  endtask
+
+  task automatic expect_load_modes(input string name, input logic [3:0] expected);
+    logic [23:0] value;
+    string modes;
+    modes = "";
+    for (int s = 1; s <= 4; s++) begin
+      fetch(s, 24'h000000, value);
+      modes = {modes, $sformatf(" %0d", value[0])};
+      if (value[0] !== expected[s - 1])
+        fail($sformatf("%s: station %0d load mode %b, expected %b", name, s, value[0], expected[s - 1]));
+    end
+    $display("[clk %0d] %s: load mode of stations 1 to 4:%s, input at quad %0d", cycle, name, modes, accepted);
+  endtask
+
+  task automatic wait_resume(input string name, input int quad);
+    longint start;
+    start = cycle;
+    while (accepted <= quad && cycle - start < RESUME_LIMIT)
+      @(negedge clk);
+    if (accepted <= quad)
+      fail($sformatf("%s: input still at quad %0d %0d cycles later", name, accepted, RESUME_LIMIT));
+    else
+      $display("[clk %0d] %s: input running again, quad %0d", cycle, name, accepted);
+  endtask
+
+  // Send a broadcast FETCH and check by each partition's fresh bit whether it was taken
+  task automatic broadcast_probe(input string name, input bit taken);
+    logic [7:0] header;
+    logic [23:0] value;
+    logic [23:0] status;
+    packet({3'd7, 5'b10000}, ADDR_FETCH, 24'h000000, header, value);
+    if (taken && header[3] !== 1'b0)
+      fail($sformatf("%s: broadcast FETCH came back refused", name));
+    if (!taken && header[3] !== 1'b1)
+      fail($sformatf("%s: broadcast FETCH came back taken", name));
+    wait_idle(7, status);
+    for (int s = 1; s <= 4; s++) begin
+      packet({3'(s), 5'b00000}, ADDR_STATUS, FILLER, header, status);
+      if (status[1] !== taken)
+        fail($sformatf("%s: station %0d STATUS %06h after a broadcast FETCH, fresh bit %0d expected", name, s,
+                       status, taken));
+      if (status[1] === 1'b1)
+        packet({3'(s), 5'b00000}, ADDR_FETCHED, FILLER, header, value);
+    end
+    if (taken)
+      $display("[clk %0d] %s: broadcast FETCH taken by every partition", cycle, name);
+    else
+      $display("[clk %0d] %s: broadcast FETCH refused at station 0 and taken by no partition", cycle, name);
+  endtask
+
+  // Broadcast LOAD = 1 at every phase of a tile while the input flows. Station 0
+  // refuses each one in full, so no partition enters load mode and none holds
+  // its input buffer, and the input runs on.
+  task automatic check_load_phases();
+    bit covered [0:255];
+    int left;
+    int sent;
+    int target;
+    int quad;
+    bit refused;
+    left = 256;
+    sent = 0;
+    for (int p = 0; p < 256; p++)
+      covered[p] = 1'b0;
+    $display("[clk %0d] load_phases: LOAD = 1 to station 7 at each of the 256 quads of a tile, from quad %0d", cycle,
+             accepted);
+    while (left > 0 && accepted + PHASE_GAP + 256 < in_count) begin
+      // Take the first phase not yet sent, at least PHASE_GAP quads ahead
+      quad = accepted + PHASE_GAP;
+      while (covered[quad % 256])
+        quad++;
+      while (accepted < quad && cycle - progress_cycle < STALL_LIMIT / 2)
+        @(negedge clk);
+      if (accepted < quad) begin
+        fail($sformatf("load_phases: input stopped at quad %0d after %0d LOAD broadcasts", accepted, sent));
+        break;
+      end
+      target = accepted % 256;
+      broadcast(ADDR_LOAD, 24'h000001, refused);
+      sent++;
+      if (!covered[target]) begin
+        covered[target] = 1'b1;
+        left--;
+      end
+      if (!refused)
+        fail($sformatf("load_phases: LOAD = 1 sent at quad %0d of a tile with the input flowing was taken", target));
+      if (sent % PHASE_STATUS_EVERY == 0)
+        expect_load_modes("load_phases", 4'b0000);
+    end
+    expect_load_modes("load_phases", 4'b0000);
+    if (left > 0)
+      fail($sformatf("load_phases: %0d phases of a tile left when the case ran out of input", left));
+    $display("[clk %0d] load_phases: %0d LOAD broadcasts, %0d of 256 phases, input at quad %0d", cycle, sent,
+             256 - left, accepted);
+  endtask
+
+  // The stopped-input procedure of release 1.5, with writes that keep the
+  // case's own floor and profile
+  task automatic check_stop_procedure();
+    logic [7:0] header;
+    logic [23:0] value;
+    logic [23:0] floor;
+    logic [23:0] entry_value;
+    int entry;
+    int stop_quad;
+    int tries;
+    bit refused;
+
+    // The floor of every partition, and an entry loaded alike to all four
+    for (int s = 1; s <= 4; s++) begin
+      fetch(s, 24'h000080, value);
+      if (s == 1)
+        floor = value;
+      else if (value !== floor)
+        fail($sformatf("stop_procedure: station %0d floor %06h, station 1 %06h", s, value, floor));
+    end
+    entry = -1;
+    for (int e = 63; e >= 0 && entry < 0; e--)
+      if (profile_known[1][e] && profile_known[2][e] && profile_known[3][e] && profile_known[4][e] &&
+          profile_shadow[2][e] == profile_shadow[1][e] && profile_shadow[3][e] == profile_shadow[1][e] &&
+          profile_shadow[4][e] == profile_shadow[1][e])
+        entry = e;
+    if (entry < 0) begin
+      fail("stop_procedure: the case loaded no profile entry alike into every partition");
+      return;
+    end
+    entry_value = {3'b000, profile_shadow[1][entry]};
+
+    // Steps 1 and 2, early in a tile
+    while (accepted % 256 < 16 || accepted % 256 >= 64)
+      @(negedge clk);
+    $display("[clk %0d] stop_procedure: step 1 at quad %0d (quad %0d of its tile)", cycle, accepted, accepted % 256);
+    commit_control(1'b0);
+    wait_input_stopped();
+    stop_quad = accepted;
+    if (stop_quad % 256 != 0)
+      fail($sformatf("stop_procedure: input stopped at quad %0d, inside a tile", stop_quad));
+
+    // Steps 3 and 4
+    broadcast(ADDR_LOAD, 24'h000001, refused);
+    if (refused)
+      fail("stop_procedure: LOAD = 1 to station 7 refused with the input stopped");
+    wait_idle(7, value);
+    wait_load_mode(7);
+
+    // Step 5: the floor and the entry as they are
+    broadcast(ADDR_GAIN_FLOOR, floor, refused);
+    if (refused)
+      fail("stop_procedure: GAIN_FLOOR to station 7 refused in load mode");
+    wait_idle(7, value);
+    broadcast(ADDR_PROFILE + 8'(entry), entry_value, refused);
+    if (refused)
+      fail("stop_procedure: PROFILE to station 7 refused in load mode");
+    wait_idle(7, value);
+    for (int s = 1; s <= 4; s++) begin
+      fetch(s, 24'h000080, value);
+      if (value !== floor)
+        fail($sformatf("stop_procedure: station %0d floor %06h after the broadcast, expected %06h", s, value, floor));
+      fetch(s, 24'h000040 | 24'(entry), value);
+      if (value !== entry_value)
+        fail($sformatf("stop_procedure: station %0d profile entry %0d %06h after the broadcast, expected %06h", s,
+                       entry, value, entry_value));
+      fetch(s, 24'h000000, value);
+      if (value !== 24'h000001)
+        fail($sformatf("stop_procedure: station %0d status %06h after step 5, expected 000001", s, value));
+    end
+
+    // Step 6: LOAD = 0 until it comes back unrefused
+    tries = 0;
+    do begin
+      broadcast(ADDR_LOAD, 24'h000000, refused);
+      wait_idle(7, value);
+      tries++;
+    end while (refused && tries < RETRY_LIMIT);
+    if (refused)
+      fail($sformatf("stop_procedure: LOAD = 0 to station 7 refused %0d times", tries));
+    expect_load_modes("stop_procedure", 4'b0000);
+    if (accepted != stop_quad)
+      fail($sformatf("stop_procedure: %0d quads accepted between steps 2 and 6", accepted - stop_quad));
+
+    // Step 7. Its COMMIT clears FETCHED [1], so station 0 refuses broadcasts again.
+    commit_control(1'b1);
+    packet({3'd0, 5'b00000}, ADDR_FETCHED, FILLER, header, value);
+    if (value[1] !== 1'b0)
+      fail($sformatf("stop_procedure: FETCHED %06h after the COMMIT of step 7, [1] not cleared", value));
+    broadcast(ADDR_LOAD, 24'h000000, refused);
+    if (!refused)
+      fail("stop_procedure: LOAD = 0 to station 7 after step 7 came back taken");
+    $display("[clk %0d] stop_procedure: steps 1 to 7 done at quad %0d with profile entry %0d and floor %06h; FETCHED %06h after step 7",
+             cycle, stop_quad, entry, floor, value);
+    wait_resume("stop_procedure", stop_quad);
+  endtask
+
+  // FETCHED [1] cleared by a COMMIT and by a FETCH as they are taken
+  task automatic check_fetched_clear();
+    logic [7:0] header;
+    logic [23:0] value;
+    logic [23:0] status;
+    $display("[clk %0d] fetched_clear: CONTROL = 0 committed with the top searching", cycle);
+    commit_control(1'b0);
+    fetch(0, 24'h000000, value);
+    if (value[1] !== 1'b1)
+      fail($sformatf("fetched_clear: FETCHED %06h with enable 0 committed, input stopped expected", value));
+    broadcast_probe("fetched_clear", 1'b1);
+
+    // A COMMIT clears it, with CONTROL still 0
+    write_until_taken(0, ADDR_COMMIT, 24'h000000);
+    packet({3'd0, 5'b00000}, ADDR_FETCHED, FILLER, header, value);
+    if (value[1] !== 1'b0)
+      fail($sformatf("fetched_clear: FETCHED %06h after a COMMIT, [1] not cleared", value));
+    broadcast_probe("fetched_clear after a COMMIT", 1'b0);
+
+    // A FETCH answered with the input stopped sets it again
+    fetch(0, 24'h000000, value);
+    if (value[1] !== 1'b1)
+      fail($sformatf("fetched_clear: FETCHED %06h after a FETCH, input stopped expected", value));
+    broadcast_probe("fetched_clear after a FETCH", 1'b1);
+
+    // A FETCH clears it as it is taken, so a broadcast right behind it is refused
+    pk_hdr[0] = {3'd0, 5'b10000};
+    pk_addr[0] = ADDR_FETCH;
+    pk_data[0] = 24'h000000;
+    pk_hdr[1] = {3'd7, 5'b10000};
+    pk_addr[1] = ADDR_FETCH;
+    pk_data[1] = 24'h000000;
+    ring_burst(2, 0, 1'b1);
+    if (rt_hdr[0][3] !== 1'b0)
+      fail("fetched_clear: FETCH at station 0 refused");
+    if (rt_hdr[1][3] !== 1'b1)
+      fail("fetched_clear: broadcast FETCH right behind a FETCH at station 0 came back taken");
+    wait_idle(0, status);
+    wait_idle(7, status);
+    for (int s = 1; s <= 4; s++) begin
+      packet({3'(s), 5'b00000}, ADDR_STATUS, FILLER, header, status);
+      if (status[1] !== 1'b0)
+        fail($sformatf("fetched_clear: station %0d took the broadcast behind the FETCH (STATUS %06h)", s, status));
+    end
+    packet({3'd0, 5'b00000}, ADDR_FETCHED, FILLER, header, value);
+    if (value[1] !== 1'b1)
+      fail($sformatf("fetched_clear: FETCHED %06h once the FETCH is answered, input stopped expected", value));
+    broadcast_probe("fetched_clear after the answer", 1'b1);
+
+    // CONTROL = 1 closes station 0 even before it is committed
+    write_until_taken(0, ADDR_CONTROL, 24'h000001);
+    broadcast_probe("fetched_clear with CONTROL 1 written", 1'b0);
+    write_until_taken(0, ADDR_CONTROL, 24'h000000);
+    broadcast_probe("fetched_clear with CONTROL 0 written back", 1'b1);
+    commit_control(1'b1);
+    broadcast_probe("fetched_clear with enable 1", 1'b0);
+  endtask
+
+  // After a main reset alone FETCHED [1] still holds its old 1, and a FETCH
+  // written back to back with a broadcast clears it before the broadcast passes
+  task automatic check_fetch_load_reset();
+    logic [7:0] header;
+    logic [23:0] value;
+    logic [23:0] status;
+    bit refused;
+
+    // Until the hub fetches again a broadcast still passes station 0
+    broadcast(ADDR_LOAD, 24'h000000, refused);
+    $display("[clk %0d] fetch_load_reset: LOAD = 0 to station 7 in the first ring cycle after the main reset, refused %b",
+             cycle, refused);
+    if (refused)
+      fail("fetch_load_reset: broadcast right after a main reset alone refused, with CONTROL 0 and FETCHED [1] kept");
+    wait_idle(7, status);
+
+    // FETCH and LOAD = 1 back to back
+    pk_hdr[0] = {3'd0, 5'b10000};
+    pk_addr[0] = ADDR_FETCH;
+    pk_data[0] = 24'h000000;
+    pk_hdr[1] = {3'd7, 5'b10000};
+    pk_addr[1] = ADDR_LOAD;
+    pk_data[1] = 24'h000001;
+    ring_burst(2, 0, 1'b1);
+    $display("[clk %0d] fetch_load_reset: FETCH at station 0 and LOAD = 1 to station 7 back to back, refused %b %b",
+             cycle, rt_hdr[0][3], rt_hdr[1][3]);
+    if (rt_hdr[0][3] !== 1'b0)
+      fail("fetch_load_reset: FETCH at station 0 refused");
+    if (rt_hdr[1][3] !== 1'b1)
+      fail("fetch_load_reset: LOAD = 1 right behind the FETCH after a main reset came back taken");
+    wait_idle(0, status);
+    packet({3'd0, 5'b00000}, ADDR_FETCHED, FILLER, header, value);
+    if (value[1] !== 1'b0 || value[2] !== 1'b1)
+      fail($sformatf("fetch_load_reset: FETCHED %06h after the main reset, expected enable 1 and not stopped", value));
+    expect_load_modes("fetch_load_reset", 4'b0000);
+    commit_control(1'b1);
+  endtask
+
+  // A broadcast LOAD = 0 refused by a busy partition is taken by none after it.
+  // The hub that restarts the input anyway stalls it, station 0 refuses every
+  // further broadcast, and LOAD = 0 at stations 1 to 4 is the way out.
+  task automatic check_load_zero_way_out();
+    logic [23:0] value;
+    int stop_quad;
+    bit refused;
+    longint start;
+    $display("[clk %0d] load_zero_way_out: steps 1 to 4 from quad %0d", cycle, accepted);
+    commit_control(1'b0);
+    wait_input_stopped();
+    stop_quad = accepted;
+    open_broadcasts();
+    write_until_taken(7, ADDR_LOAD, 24'h000001);
+    wait_load_mode(7);
+
+    // FETCH at station 3 just ahead of LOAD = 0 to station 7
+    pk_hdr[0] = {3'(BUSY_STATION), 5'b10000};
+    pk_addr[0] = ADDR_FETCH;
+    pk_data[0] = 24'h000000;
+    pk_hdr[1] = {3'd7, 5'b10000};
+    pk_addr[1] = ADDR_LOAD;
+    pk_data[1] = 24'h000000;
+    ring_burst(2, 2, 1'b1);
+    if (rt_hdr[1][3] !== 1'b1)
+      fail($sformatf("load_zero_way_out: LOAD = 0 to station 7 taken while station %0d was busy", BUSY_STATION));
+    wait_idle(7, value);
+
+    // Station 1 (north-west) took it ahead of station 3; stations 4 and 2 after it did not
+    expect_load_modes("load_zero_way_out, LOAD = 0 refused by station 3", 4'b1110);
+
+    // Restart the input without waiting for LOAD = 0: three partitions hold their buffers
+    commit_control(1'b1);
+    start = cycle;
+    while (cycle - start < STALL_WAIT)
+      @(negedge clk);
+    $display("[clk %0d] load_zero_way_out: input restarted at quad %0d, now at quad %0d", cycle, stop_quad, accepted);
+    if (accepted > stop_quad + 16)
+      fail($sformatf("load_zero_way_out: %0d quads taken with three partitions in load mode", accepted - stop_quad));
+    broadcast(ADDR_LOAD, 24'h000000, refused);
+    if (!refused)
+      fail("load_zero_way_out: LOAD = 0 to station 7 after the restart came back taken");
+    wait_idle(7, value);
+    expect_load_modes("load_zero_way_out, LOAD = 0 refused at station 0", 4'b1110);
+
+    // The way out
+    for (int s = 1; s <= 4; s++)
+      write_until_taken(s, ADDR_LOAD, 24'h000000);
+    expect_load_modes("load_zero_way_out, LOAD = 0 at stations 1 to 4", 4'b0000);
+    wait_resume("load_zero_way_out", stop_quad + 16);
+  endtask
+
+  // LOAD = 1 written to stations 1 to 4 one at a time while the input flows
+  // keeps release 1.4's outcome. The early partitions hold before the next
+  // tile, a late one may wait inside it, and LOAD = 0 releases them all.
+  task automatic check_single_load();
+    logic [7:0] header;
+    logic [23:0] value;
+    logic [3:0] modes;
+    int sent_quad;
+    sent_quad = accepted;
+    for (int s = 1; s <= 4; s++) begin
+      packet({3'(s), 5'b10000}, ADDR_LOAD, 24'h000001, header, value);
+      if (header[3])
+        fail($sformatf("single_load: LOAD = 1 to station %0d refused", s));
+      wait_idle(s, value);
+    end
+    repeat (LOAD_FLOW_SETTLE) @(posedge ring_clk);
+    for (int s = 1; s <= 4; s++) begin
+      fetch(s, 24'h000000, value);
+      modes[s - 1] = value[0];
+    end
+    $display("[clk %0d] single_load: LOAD = 1 to stations 1 to 4 from quad %0d (quad %0d of its tile); load mode %b %b %b %b; input at quad %0d",
+             cycle, sent_quad, sent_quad % 256, modes[0], modes[1], modes[2], modes[3], accepted);
+    if (modes[0] !== 1'b1)
+      fail("single_load: station 1 not in load mode, though its LOAD came first");
+    for (int s = 2; s <= 4; s++)
+      if (modes[s - 1] === 1'b1 && modes[s - 2] !== 1'b1)
+        fail($sformatf("single_load: station %0d in load mode and station %0d before it not", s, s - 1));
+    for (int s = 1; s <= 4; s++)
+      write_until_taken(s, ADDR_LOAD, 24'h000000);
+    repeat (LOAD_FLOW_SETTLE) @(posedge ring_clk);
+    expect_load_modes("single_load", 4'b0000);
+    wait_resume("single_load", accepted);
+  endtask
+
+  // Every other station-7 write kind while the input flows: refused at station
+  // 0, and taken by no partition
+  task automatic check_station7_kinds();
+    logic [7:0] header;
+    logic [23:0] value;
+    logic [23:0] floor [1:4];
+    logic [7:0] addrs [0:9];
+    logic [23:0] values [0:9];
+    string refusals;
+    bit refused;
+    addrs = '{ADDR_PROFILE + 8'(KIND_ENTRY), ADDR_GAIN_FLOOR, ADDR_FETCH, ADDR_FETCH, ADDR_LOAD, ADDR_ID,
+              ADDR_STATUS, ADDR_FETCHED, ADDR_COMMIT, 8'h20};
+    values = '{24'h1FFFFF, 24'h004000, 24'h000001, 24'h000080, 24'h000000, 24'h123456, 24'h000003, 24'h00000F,
+               24'h000000, 24'h00ABCD};
+    for (int s = 1; s <= 4; s++)
+      if (!profile_known[s][KIND_ENTRY])
+        fail($sformatf("station7_kinds: profile entry %0d of station %0d not loaded by the case", KIND_ENTRY, s));
+
+    // Status, floor and fresh bit before
+    for (int s = 1; s <= 4; s++) begin
+      fetch(s, 24'h000000, value);
+      if ((value & 24'h000005) !== 24'h000000)
+        fail($sformatf("station7_kinds: station %0d status %06h before the writes", s, value));
+      fetch(s, 24'h000080, floor[s]);
+    end
+
+    // A PROFILE write to station 2 alone is taken and dropped, and sets its sticky bit
+    packet({3'd2, 5'b10000}, ADDR_PROFILE + 8'(KIND_ENTRY), 24'h1FFFFF, header, value);
+    if (header[3])
+      fail("station7_kinds: PROFILE write to station 2 refused");
+    wait_idle(2, value);
+
+    // Each kind to station 7
+    refusals = "";
+    foreach (addrs[k]) begin
+      broadcast(addrs[k], values[k], refused);
+      refusals = {refusals, $sformatf(" %02h:%0d", addrs[k], refused)};
+      if (!refused)
+        fail($sformatf("station7_kinds: write to station 7 address %02h data %06h with the input flowing came back taken",
+                       addrs[k], values[k]));
+    end
+    $display("[clk %0d] station7_kinds: writes to station 7 from quad %0d, address:refused%s", cycle, accepted,
+             refusals);
+
+    // No partition took any: no fresh value, sticky bit at station 2 only, floor and profile kept
+    for (int s = 1; s <= 4; s++) begin
+      packet({3'(s), 5'b00000}, ADDR_STATUS, FILLER, header, value);
+      if (value !== 24'h000000)
+        fail($sformatf("station7_kinds: station %0d STATUS %06h after the refused FETCH", s, value));
+      fetch(s, 24'h000000, value);
+      if ((value & 24'h000005) !== ((s == 2) ? 24'h000004 : 24'h000000))
+        fail($sformatf("station7_kinds: station %0d status %06h after the refused writes", s, value));
+      fetch(s, 24'h000080, value);
+      if (value !== floor[s])
+        fail($sformatf("station7_kinds: station %0d floor %06h, was %06h", s, value, floor[s]));
+      fetch(s, 24'h000040 | 24'(KIND_ENTRY), value);
+      if (value !== {3'b000, profile_shadow[s][KIND_ENTRY]})
+        fail($sformatf("station7_kinds: station %0d profile entry %0d %06h, loaded %06h", s, KIND_ENTRY, value,
+                       profile_shadow[s][KIND_ENTRY]));
+    end
+    fetch(2, 24'h000001, value);
+    $display("[clk %0d] station7_kinds: no partition took a write, station 2 sticky bit from its own write only, input at quad %0d",
+             cycle, accepted);
+  endtask
+
+  // A broadcast in the first ring cycle after a main reset alone, with CONTROL 1
+  task automatic check_reset_main_broadcast();
+    bit refused;
+    broadcast(ADDR_LOAD, 24'h000001, refused);
+    $display("[clk %0d] reset_main_broadcast: LOAD = 1 to station 7 in the first ring cycle after the main reset, refused %b",
+             cycle, refused);
+    if (!refused)
+      fail("reset_main_broadcast: LOAD = 1 to station 7 right after a main reset came back taken");
+    expect_load_modes("reset_main_broadcast", 4'b0000);
+  endtask
+
   // Ring side: forwarding delay and returned bytes
   always @(posedge ring_clk) begin
     ring_cycle = ring_cycle + 1;
@@ -931,6 +1512,113 @@
     end
   end
 
+  // Follow station 0's CONTROL and FETCHED [1] in the packets that come back,
+  // and check every broadcast write against them
+  function automatic bit broadcasts_closed();
+    return !control_zero || stopped_state == STOPPED_CLEAR;
+  endfunction
+
+  function automatic bit broadcasts_known_open();
+    return control_zero && stopped_state == STOPPED_SET && fetched_since_reset;
+  endfunction
+
+  function automatic void packet_returned(input logic [7:0] header, input logic [7:0] addr, input logic [23:0] data);
+    int station;
+    bit write;
+    bit refused;
+    bit status_fetch;
+    station = header[7:5];
+    write = header[4];
+    refused = header[3];
+    status_fetch = addr == ADDR_FETCH && data[7:6] == 2'b00;
+
+    // Broadcast writes
+    if (station == 7 && write) begin
+      if (broadcasts_closed()) begin
+        closed_broadcasts++;
+        if (!refused)
+          fail($sformatf("broadcast write %02h data %06h came back taken while CONTROL reads %0d and FETCHED [1] %s",
+                         addr, data, !control_zero, (stopped_state == STOPPED_SET) ? "is 1" : "is 0"));
+        else if (addr == ADDR_GAIN_FLOOR || addr >= ADDR_PROFILE && addr < ADDR_PROFILE + 8'd64)
+          for (int s = 1; s <= 4; s++)
+            if (!load_shadow[s])
+              sticky_lost[s] = 1'b1;
+      end else if (!refused) begin
+        for (int s = 1; s <= 4; s++) begin
+          if ((addr == ADDR_GAIN_FLOOR || addr >= ADDR_PROFILE && addr < ADDR_PROFILE + 8'd64) && !load_shadow[s])
+            sticky_own[s] = 1'b1;
+          if (addr == ADDR_LOAD && !data[0])
+            load_shadow[s] = 1'b0;
+          if (status_fetch) begin
+            sticky_moved[s] = sticky_lost[s] && !sticky_own[s];
+            if (data[0]) begin
+              sticky_lost[s] = 1'b0;
+              sticky_own[s] = 1'b0;
+            end
+          end
+        end
+      end
+    end
+
+    // Partition writes
+    if (station >= 1 && station <= 4 && write && !refused) begin
+      if ((addr == ADDR_GAIN_FLOOR || addr >= ADDR_PROFILE && addr < ADDR_PROFILE + 8'd64) && !load_shadow[station])
+        sticky_own[station] = 1'b1;
+      if (addr == ADDR_LOAD && !data[0])
+        load_shadow[station] = 1'b0;
+      if (status_fetch) begin
+        sticky_moved[station] = sticky_lost[station] && !sticky_own[station];
+        if (data[0]) begin
+          sticky_lost[station] = 1'b0;
+          sticky_own[station] = 1'b0;
+        end
+      end
+    end
+
+    // Station 0 registers
+    if (station == 0 && write && !refused) begin
+      if (addr == ADDR_CONTROL)
+        control_zero = !data[0];
+      if (addr == ADDR_COMMIT)
+        stopped_state = STOPPED_CLEAR;
+      if (addr == ADDR_FETCH) begin
+        stopped_state = STOPPED_PENDING;
+        fetched_since_reset = 1'b1;
+      end
+    end
+    if (station == 0 && !write && addr == ADDR_FETCHED)
+      stopped_state = data[1] ? STOPPED_SET : STOPPED_CLEAR;
+  endfunction
+
+  always @(posedge ring_clk) begin
+    if (ring_rst_n !== 1'b1) begin
+      returned_count = 0;
+      control_zero = 1'b0;
+      stopped_state = STOPPED_CLEAR;
+      fetched_since_reset = 1'b0;
+    end else if (ring_stream || ring_out_valid !== 1'b1) begin
+      returned_count = 0;
+    end else begin
+      returned_bytes[returned_count] = ring_out_data;
+      returned_count++;
+      if (returned_count == 5) begin
+        packet_returned(returned_bytes[0], returned_bytes[1], {returned_bytes[2], returned_bytes[3], returned_bytes[4]});
+        returned_count = 0;
+      end
+    end
+  end
+
+  // A main reset ends load mode and clears the sticky bits, and the hub must
+  // fetch the top's status again before it trusts FETCHED [1]
+  always @(negedge rst_n) begin
+    fetched_since_reset = 1'b0;
+    for (int s = 1; s <= 4; s++) begin
+      load_shadow[s] = 1'b0;
+      sticky_own[s] = 1'b0;
+      sticky_lost[s] = 1'b0;
+    end
+  end
+
   // Check the outputs shortly after a reset is asserted, ahead of the next clock edge
   task automatic check_ring_silent();
     #0.05;
@@ -1138,6 +1826,7 @@
         fail($sformatf("station %0d load mode not active after %0d polls (status %06h)", s, polls, value));
       else
         $display("[clk %0d] station %0d load mode active after %0d polls", cycle, s, polls);
+      load_shadow[s] = value[0] === 1'b1;
     end
   endtask
 
@@ -1156,32 +1845,63 @@
       $display("[clk %0d] input stopped at quad %0d after %0d polls", cycle, accepted, polls);
   endtask
 
-  // Send LOAD = 1 with the input flowing, report which partitions entered load
-  // mode, then send LOAD = 0. Whether a partition enters load mode depends on
-  // where the tile boundary falls, so it is reported and not checked; the
-  // output comparison checks that no quad is lost or changed.
+  // Open broadcasts by steps 1 and 2 of the procedure, unless the input is
+  // already known stopped. The input must be held at a tile boundary.
+  task automatic open_broadcasts();
+    if (broadcasts_known_open())
+      return;
+    if (!hub_opened)
+      hub_saved_control = !control_zero;
+    $display("[clk %0d] broadcast write: CONTROL = 0 committed and the input seen stopped first", cycle);
+    write_until_taken(0, ADDR_CONTROL, 24'h000000);
+    write_until_taken(0, ADDR_COMMIT, 24'h000000);
+    wait_input_stopped();
+    hub_opened = 1'b1;
+    hub_opens++;
+  endtask
+
+  // Give CONTROL back its value before the input is offered again
+  task automatic close_broadcasts();
+    if (!hub_opened)
+      return;
+    hub_opened = 1'b0;
+    write_until_taken(0, ADDR_CONTROL, {23'd0, hub_saved_control});
+    write_until_taken(0, ADDR_COMMIT, 24'h000000);
+    $display("[clk %0d] broadcast writes done: CONTROL = %0d committed again", cycle, hub_saved_control);
+  endtask
+
+  // Send LOAD = 1 to station 7 with the input flowing. Release 1.5 refuses it
+  // at station 0, and the LOAD = 0 behind it too. A partition that took either
+  // would stop the input for good, since nothing releases it. The statuses are
+  // fetched after the last one, because the fetches take longer than the
+  // stream between two of them.
   task automatic load_while_flowing(input ring_job_t job);
     logic [7:0] header;
     logic [23:0] value;
     int sent_quad;
-    string modes;
+    bit last;
     sent_quad = accepted;
     packet(job.header, job.addr, job.value, header, value);
-    if (header[3])
-      fail($sformatf("LOAD sent with the input flowing at quad %0d was refused", sent_quad));
-    repeat (LOAD_FLOW_SETTLE) @(posedge ring_clk);
-    modes = "";
-    for (int s = 1; s <= 4; s++) begin
-      fetch(s, 24'h000000, value);
-      modes = {modes, $sformatf(" %0d", value[0])};
+    if (!header[3])
+      fail($sformatf("LOAD sent with the input flowing at quad %0d was taken", sent_quad));
+    $display("[clk %0d] LOAD sent at quad %0d (quad %0d of its tile) with the input flowing: refused %b", cycle,
+             sent_quad, sent_quad % 256, header[3]);
+    packet(job.header, ADDR_LOAD, 24'h000000, header, value);
+    if (!header[3])
+      fail("LOAD = 0 sent with the input flowing was taken");
+    last = 1'b1;
+    for (int e = 0; e < cfg_count; e++)
+      if (cfg_mem[e][79:48] > job.index && cfg_mem[e][47:44] == LOAD_FLOW)
+        last = 1'b0;
+    if (last) begin
+      repeat (LOAD_FLOW_SETTLE) @(posedge ring_clk);
+      expect_load_modes("LOAD with the input flowing", 4'b0000);
     end
-    $display("[clk %0d] LOAD sent at quad %0d (quad %0d of its tile) with the input flowing; load mode of stations 1 to 4:%s; input at quad %0d",
-             cycle, sent_quad, sent_quad % 256, modes, accepted);
-    write_until_taken(job.header[7:5], ADDR_LOAD, 24'h000000);
   endtask
 
   // Pull ring_rst_n low, then send reads from the first ring cycle that may carry a byte
   task automatic ring_reset_and_probe();
+    int first;
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
     ring_in_valid = 1'b0;
@@ -1190,22 +1910,36 @@
     ring_rst_n = 1'b1;
     $display("[clk %0d] ring_rst_n released, first packet at ring edge %0d", cycle, RING_FIRST_EDGE);
     repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
-    pk_hdr[0] = {3'd0, 5'b00000};
-    pk_addr[0] = ADDR_ID;
-    pk_data[0] = FILLER;
-    pk_hdr[1] = {3'd4, 5'b00000};
-    pk_addr[1] = ADDR_ID;
-    pk_data[1] = FILLER;
-    pk_hdr[2] = {3'd0, 5'b00000};
-    pk_addr[2] = ADDR_STRENGTH0;
-    pk_data[2] = FILLER;
-    ring_burst(3, 0, 1'b1);
-    if (rt_data[0] !== TOP_ID)
-      fail($sformatf("first packet after the ring reset: top ID read %06h", rt_data[0]));
-    if (rt_data[1] !== (PLANE_ID | 24'd3))
-      fail($sformatf("first packet after the ring reset: station 4 ID read %06h", rt_data[1]));
-    if (rt_data[2] !== 24'h000000)
-      fail($sformatf("STRENGTH0 read %06h after the ring reset", rt_data[2]));
+    first = also("reset_ring_broadcast") ? 1 : 0;
+    pk_hdr[0] = {3'd7, 5'b10000};
+    pk_addr[0] = ADDR_LOAD;
+    pk_data[0] = 24'h000001;
+    pk_hdr[first] = {3'd0, 5'b00000};
+    pk_addr[first] = ADDR_ID;
+    pk_data[first] = FILLER;
+    pk_hdr[first + 1] = {3'd4, 5'b00000};
+    pk_addr[first + 1] = ADDR_ID;
+    pk_data[first + 1] = FILLER;
+    pk_hdr[first + 2] = {3'd0, 5'b00000};
+    pk_addr[first + 2] = ADDR_STRENGTH0;
+    pk_data[first + 2] = FILLER;
+    ring_burst(first + 3, 0, 1'b1);
+    if (rt_data[first] !== TOP_ID)
+      fail($sformatf("first packet after the ring reset: top ID read %06h", rt_data[first]));
+    if (rt_data[first + 1] !== (PLANE_ID | 24'd3))
+      fail($sformatf("first packet after the ring reset: station 4 ID read %06h", rt_data[first + 1]));
+    if (rt_data[first + 2] !== 24'h000000)
+      fail($sformatf("STRENGTH0 read %06h after the ring reset", rt_data[first + 2]));
+
+    // A ring reset sets CONTROL to 1 and clears FETCHED, so station 0 refuses
+    // the broadcast, and no partition may enter load mode
+    if (first > 0) begin
+      $display("[clk %0d] reset_ring_broadcast: LOAD = 1 to station 7 in the first ring cycle after the ring reset, refused %b, input at quad %0d",
+               cycle, rt_hdr[0][3], accepted);
+      if (rt_hdr[0][3] !== 1'b1)
+        fail("reset_ring_broadcast: LOAD = 1 to station 7 right after a ring reset came back taken");
+      expect_load_modes("reset_ring_broadcast", 4'b0000);
+    end
   endtask
 
   // Pull rst_n low for the given length, from a falling clk edge
@@ -1286,7 +2020,8 @@
       FETCH_FULL: push(OP_FETCH, event_word[39:32], ADDR_FETCH, {16'h0000, event_word[31:24]}, 32'h00FFFFFF,
                        {8'h00, event_word[23:0]}, "FETCH_CHECK");
       READ_CHECK: push(OP_PACKET, event_word[39:32], event_word[31:24], FILLER, 32'h00FFFFFF,
-                       {8'h00, event_word[23:0]}, "READ_CHECK");
+                       {8'h00, event_word[23:8], (event_word[31:24] == ADDR_ID) ? REVISION : event_word[7:4],
+                        event_word[3:0]}, "READ_CHECK");
       default: fail($sformatf("no ring job for event kind %0d", kind));
     endcase
   endfunction
@@ -1312,6 +2047,15 @@
       job = job_q[0];
       note = note_q[0];
       station = job.header[7:5];
+
+      // Give CONTROL back before the next job at station 0 or with the input flowing
+      if (hub_opened && (station == 0 && job.op != OP_WAIT_IDLE || job.op == OP_WAIT_STOPPED ||
+                         job.op == OP_MAIN_RESET || job.op == OP_RING_RESET || job.op == OP_FLOW ||
+                         job.op == OP_LOAD_FLOW || job.op == OP_CHECK || job.op == OP_CLOSE))
+        close_broadcasts();
+      if (job.op == OP_PAIR && job.header2[7:5] == 3'd7)
+        open_broadcasts();
+
       case (job.op)
         OP_PACKET: begin
           packet(job.header, job.addr, job.value, header, value);
@@ -1324,6 +2068,8 @@
           if (!job.header[4]) begin
             packet(job.header, job.addr, job.value, header, value);
           end else begin
+            if (station == 7)
+              open_broadcasts();
             write_until_taken(station, job.addr, job.value);
             if (station != 0 && job.addr == ADDR_LOAD && job.value[0])
               wait_load_mode(station);
@@ -1336,6 +2082,13 @@
         end
         OP_FETCH: begin
           fetch(station, job.value, value);
+          if (station >= 1 && station <= 4 && job.value[7:6] == 2'b00 && job.mask[2] && job.expected[2] &&
+              sticky_moved[station]) begin
+            job.expected[2] = 1'b0;
+            moved_expectations++;
+            $display("[clk %0d] station %0d: sticky bit expected 0, its only write was a broadcast refused at station 0",
+                     cycle, station);
+          end
           check_job(job, note, 8'h00, value);
           if (note == "FETCH_CHECK")
             $display("[clk %0d] station %0d FETCH %06h: FETCHED %06h, mask %06h, expected %06h", cycle, station,
@@ -1419,6 +2172,8 @@
             fail($sformatf("%s: the FETCH was refused", note));
           check_job(job, note, rt_hdr[1], rt_data[1]);
         end
+        OP_CHECK: perform_check(job.addr);
+        OP_CLOSE: ;
         OP_IDS: begin
           for (int s = 0; s <= 4; s++) begin
             pk_hdr[s] = {3'(s), 5'b00000};
@@ -1470,13 +2225,24 @@
         @(negedge clk);
     end
 
+    if (also("fetch_load_reset"))
+      run_check(CHECK_FETCH_LOAD_STOP);
+
     $display("[clk %0d] main reset of %0d cycles at quad %0d with %0d outputs checked, then the case again from quad 0",
              cycle, restart_cycles, accepted, checking_pre ? pre_outputs : outputs);
+    restarting = 1'b1;
     restart_index = -1;
     hold_at = 0;
     withdraw = 1'b1;
     main_reset(restart_cycles);
     rewind_case();
+    restarting = 1'b0;
+
+    // A broadcast in the first ring cycle after the reset, ahead of the case's own packets
+    if (also("reset_main_broadcast"))
+      push(OP_CHECK, '0, CHECK_RESET_MAIN_BROADCAST, '0, '0, '0, "");
+    if (also("fetch_load_reset"))
+      push(OP_CHECK, '0, CHECK_FETCH_LOAD_RESET, '0, '0, '0, "");
   endtask
 
   // Clear the case position after a restart
@@ -1536,6 +2302,14 @@
         STOP: stopped = 1'b1;
         default: fail($sformatf("event %0d has unknown kind %0d", e, kind));
       endcase
+
+      // Give CONTROL back before the input is offered again
+      if (hub_opened && (e + 1 == cfg_count || cfg_mem[e + 1][79:48] != index)) begin
+        push(OP_CLOSE, '0, '0, '0, '0, '0, "");
+        ticket = jobs_pushed;
+        while (jobs_done < ticket)
+          @(negedge clk);
+      end
       if (!stopped)
         hold_at = next_hold(e + 1);
       if (restart_idle && restart_index >= 0 && hold_at > restart_index)
@@ -1886,6 +2660,9 @@
     push_read(0, ADDR_CONTROL, 24'hFFFFFF, 24'h1, "CONTROL after the second ring reset");
     push_fetch(4, 24'h000045, 24'hFFFFFF, 24'h1F0F00 ^ 24'(4 * 24'h111), "profile kept through a ring reset");
     push_fetch(4, 24'h000080, 24'hFFFFFF, 24'h002222, "GAIN_FLOOR kept through a ring reset");
+
+    if (also("fetched_clear"))
+      push(OP_CHECK, '0, CHECK_FETCHED_CLEAR, '0, '0, '0, "");
   endfunction
 
   task automatic run_ring();
@@ -1924,6 +2701,7 @@
     int reported;
     int resets;
     int sent_at;
+    int moved;
     bit packet_wrong;
     string sent;
     string back;
@@ -1939,6 +2717,21 @@
     $readmemh({case_dir, "/ring.hex"}, ring_mem, 0, count - 1);
     $display("case %s: %0d ring cycles", case_dir, count);
 
+    // Move the case's answered ID reads to revision 2: the read of address 0 of
+    // stations 0 to 4 that comes back with 5D 4E or 5D 50 in its data bytes
+    moved = 0;
+    for (int i = 0; i + RING_DELAY + 4 < count; i++) begin
+      if (ring_mem[i][23] && ring_mem[i][21] && !ring_mem[i][12] && ring_mem[i][15:13] <= 3'd4 &&
+          ring_mem[i + 1][15:8] == ADDR_ID && ring_mem[i + RING_DELAY + 2][20] &&
+          ring_mem[i + RING_DELAY + 2][7:0] == 8'h5D &&
+          (ring_mem[i + RING_DELAY + 3][7:0] == 8'h4E || ring_mem[i + RING_DELAY + 3][7:0] == 8'h50) &&
+          ring_mem[i + RING_DELAY + 4][20]) begin
+        ring_mem[i + RING_DELAY + 4][7:4] = REVISION;
+        moved++;
+      end
+    end
+    $display("ringmid: %0d ID answers expected at revision %0d", moved, REVISION);
+
     ring_stream = 1'b1;
     checked = 0;
     wrong = 0;
