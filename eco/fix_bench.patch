diff -ruN a/tb/sdn_tb.sv b/tb/sdn_tb.sv
--- a/tb/sdn_tb.sv
+++ b/tb/sdn_tb.sv
@@ -511,7 +511,7 @@
               "tile_end_pause", "output_phases", "search_junk", "reset_tile_start", "reset_held",
               "fullscale_patterns", "load_phases", "stop_procedure", "fetched_clear", "fetch_load_reset",
               "load_zero_way_out", "single_load", "station7_kinds", "reset_main_broadcast",
-              "reset_ring_broadcast"};
+              "reset_ring_broadcast", "withdrawn_fetch", "withdrawn_commit"};
     also_list.delete();
     void'($value$plusargs("also=%s", also_name));
     name = "";
@@ -949,6 +949,337 @@
     manual_input = 1'b0;
   endtask
 
+  // Commit withdrawn by a ring reset
+  //
+  // A ring reset withdraws a commit that already waits in the pending copy, and
+  // its values still become active at the next tile boundary. That activation
+  // must not end the crossing of the next FETCH or COMMIT at station 0. The
+  // last byte of that write is sampled on ring_clk edge E, and the tile's last
+  // quad is taken on the k-th rising clk edge after E, for k = 1 to 6. The clk
+  // side takes the write on the third edge after E, behind its two
+  // synchronizer flops, so a COMMIT that meets a boundary on edges 1 to 3
+  // waits for the next one.
+  localparam int WITHDRAWN_EDGES = 6;
+  localparam int WITHDRAWN_TAKE_EDGE = 3;
+  localparam int WITHDRAWN_FIRST_QUADS = 16;
+  localparam int WITHDRAWN_NEXT_QUADS = 8;
+  localparam int WITHDRAWN_BUSY_READS = 3;
+  localparam int WITHDRAWN_OFFER_LIMIT = 32;
+  localparam int EDGE_MARGIN_PS = 50;
+
+  real withdrawn_edge_time = 0.0;
+  longint withdrawn_edge_cycle = 0;
+  bit withdrawn_edge_seen = 1'b0;
+  longint withdrawn_quad_edge = 0;
+
+  // Quad n of a stripe, with its markers and a frame count of 1
+  function automatic logic [69:0] withdrawn_quad(input int index);
+    logic [69:0] quad;
+    quad[63:0] = {4{16'(index * 97)}};
+    quad[67:64] = 4'd1;
+    quad[68] = index % 256 == 0;
+    quad[69] = index == 0;
+    return quad;
+  endfunction
+
+  // Offer quads first to last of a stripe, one a cycle while in_ready allows.
+  // Stop after a limit of cycles without a quad taken.
+  task automatic withdrawn_offer(input int first, input int last, output int taken);
+    int quad;
+    int count;
+    longint waited_from;
+    quad = first;
+    taken = 0;
+    count = accepted;
+    @(negedge clk);
+    waited_from = cycle;
+    in_valid <= 1'b1;
+    in_data <= withdrawn_quad(quad);
+    while (quad <= last && cycle - waited_from < WITHDRAWN_OFFER_LIMIT) begin
+      @(negedge clk);
+      if (accepted != count) begin
+        count = accepted;
+        taken++;
+        quad++;
+        waited_from = cycle;
+        if (quad <= last)
+          in_data <= withdrawn_quad(quad);
+      end
+    end
+    in_valid <= 1'b0;
+    in_data <= {junk_state[5:0], junk_state, junk_state};
+  endtask
+
+  // True when a time lies within the margin of a rising clk edge
+  function automatic bit near_clk_edge(input real at);
+    longint period_ps;
+    longint offset_ps;
+    period_ps = longint'(1000.0 * (clk_low + clk_high));
+    offset_ps = longint'(1000.0 * (at - clk_edge_time)) % period_ps;
+    return offset_ps < EDGE_MARGIN_PS || offset_ps > period_ps - EDGE_MARGIN_PS;
+  endfunction
+
+  // Send one packet from a falling ring_clk edge, a whole ring cycle later
+  // while its last byte would be sampled near a rising clk edge. Keep the time
+  // of E and the count of clk edges before it.
+  task automatic withdrawn_packet(input logic [7:0] header, input logic [7:0] addr, input logic [23:0] value,
+                                  output logic [7:0] returned_header);
+    logic [7:0] bytes [0:4];
+    int waited;
+    bytes = '{header, addr, value[23:16], value[15:8], value[7:0]};
+    @(negedge ring_clk);
+    while (near_clk_edge($realtime + 9.0 * RING_HALF))
+      @(negedge ring_clk);
+    for (int b = 0; b < 5; b++) begin
+      if (b > 0)
+        @(negedge ring_clk);
+      ring_in_valid = 1'b1;
+      ring_in_data = bytes[b];
+    end
+    @(posedge ring_clk);
+    withdrawn_edge_time = $realtime;
+    withdrawn_edge_cycle = cycle;
+    withdrawn_edge_seen = 1'b1;
+    if (near_clk_edge($realtime))
+      fail($sformatf("last byte of packet %02h %02h sampled within %0d ps of a clk edge", header, addr,
+                     EDGE_MARGIN_PS));
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data = junk_state[23:16];
+    waited = 0;
+    while (ret_q.size() < 5 && waited < RING_RETURN_LIMIT) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    #0.01;
+    returned_header = 8'hFF;
+    if (ret_q.size() < 5) begin
+      fail($sformatf("packet %02h %02h did not come back on the ring", header, addr));
+    end else begin
+      returned_header = ret_q.pop_front();
+      for (int b = 1; b < 5; b++)
+        void'(ret_q.pop_front());
+    end
+    ret_q.delete();
+    progress_cycle = cycle;
+  endtask
+
+  // Offer quad 255 between clk edges k - 1 and k after E, so that it can only
+  // be taken on edge k, and check that it was. Then offer the next tile's
+  // first quads back to back, as many as asked.
+  task automatic withdrawn_last_quad(input int k, input int next_quads, output bit on_edge, output int taken);
+    int previous;
+    int quad;
+    longint waited_from;
+    wait (withdrawn_edge_seen);
+    #0.01;
+    if (k > 1) begin
+      repeat (k - 1) @(posedge clk);
+      #0.01;
+    end
+    previous = accepted;
+    in_valid = 1'b1;
+    in_data = withdrawn_quad(255);
+    @(posedge clk);
+    #0.01;
+    withdrawn_quad_edge = (accepted == previous + 1) ? last_accept_cycle - withdrawn_edge_cycle : -1;
+    on_edge = withdrawn_quad_edge == k;
+
+    // Offer the next tile
+    taken = 0;
+    quad = 256;
+    in_data = withdrawn_quad(quad);
+    in_valid = next_quads > 0;
+    previous = accepted;
+    waited_from = cycle;
+    while (taken < next_quads && cycle - waited_from < WITHDRAWN_OFFER_LIMIT) begin
+      @(posedge clk);
+      #0.01;
+      if (accepted != previous) begin
+        previous = accepted;
+        taken++;
+        quad++;
+        waited_from = cycle;
+        in_data = withdrawn_quad(quad);
+      end
+    end
+    in_valid = 1'b0;
+    in_data = {junk_state[5:0], junk_state, junk_state};
+  endtask
+
+  // One sub-case: a FETCH or a COMMIT after the ring reset, and the tile's
+  // last quad taken on clk edge k after E
+  task automatic withdrawn_trial(input bit commit_next, input int k);
+    string name;
+    logic [7:0] header;
+    logic [23:0] value;
+    logic [23:0] status;
+    logic [69:0] wrong;
+    longint start;
+    int taken;
+    int polls;
+    int busy_reads;
+    bit on_edge;
+    if (commit_next)
+      name = $sformatf("withdrawn_commit, edge %0d", k);
+    else
+      name = $sformatf("withdrawn_fetch, edge %0d", k);
+
+    // Start from a main reset with CONTROL 1
+    trial_reset();
+    write_until_taken(0, ADDR_CONTROL, 24'h000001);
+
+    // Capture the status inside a tile, then set the sticky bit with a tile start in its middle
+    withdrawn_offer(0, WITHDRAWN_FIRST_QUADS - 1, taken);
+    fetch(0, 24'h000000, value);
+    if (value !== 24'h000004)
+      fail($sformatf("%s: FETCHED %06h inside the first tile, expected 000004", name, value));
+    wrong = withdrawn_quad(WITHDRAWN_FIRST_QUADS);
+    wrong[68] = 1'b1;
+    @(negedge clk);
+    in_valid <= 1'b1;
+    in_data <= wrong;
+    @(negedge clk);
+    in_valid <= 1'b0;
+    start = cycle;
+    while (in_ready !== 1'b1 && cycle - start < 2 * TILE_ROW_QUADS)
+      @(negedge clk);
+    if (in_ready !== 1'b1)
+      fail($sformatf("%s: no search after the marker error (%0d cycles)", name, cycle - start));
+
+    // Stop the input before the last quad of the next stripe's first tile
+    withdrawn_offer(0, 254, taken);
+    if (taken != 255)
+      fail($sformatf("%s: %0d of 255 quads of the tile taken", name, taken));
+
+    // Commit inside the tile, so that the values wait in the pending copy
+    for (int r = 0; r < 4; r++)
+      write_until_taken(0, ADDR_STRENGTH0 + 8'(r), 24'h001000 * 24'(r + 1) + 24'(k));
+    packet({3'd0, 5'b10000}, ADDR_COMMIT, 24'h000000, header, value);
+    if (header[3] !== 1'b0)
+      fail($sformatf("%s: COMMIT inside the tile refused", name));
+    packet({3'd0, 5'b00000}, ADDR_STATUS, FILLER, header, status);
+    if (status[0] !== 1'b1)
+      fail($sformatf("%s: STATUS %06h with a commit pending inside the tile, busy expected", name, status));
+
+    // Ring reset of one ring cycle, and the ring idle until the third edge after it
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    ring_in_valid = 1'b0;
+    check_ring_silent();
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
+
+    // The next crossing write, against the tile boundary on edge k
+    if (commit_next)
+      write_until_taken(0, ADDR_CONTROL, 24'h000000);
+    withdrawn_edge_seen = 1'b0;
+    fork
+      withdrawn_packet({3'd0, 5'b10000}, commit_next ? ADDR_COMMIT : ADDR_FETCH,
+                       commit_next ? 24'h000000 : 24'h000001, header);
+      withdrawn_last_quad(k, commit_next ? WITHDRAWN_NEXT_QUADS : 0, on_edge, taken);
+    join
+    $display("[clk %0d] %s: last byte sampled at %.3f ns (E, after clk %0d), quad 255 taken on clk edge %0d after E, then %0d quads of the next tile",
+             cycle, name, withdrawn_edge_time, withdrawn_edge_cycle, withdrawn_quad_edge, taken);
+    if (header[3] !== 1'b0)
+      fail($sformatf("%s: first crossing write after the ring reset refused", name));
+    if (!on_edge)
+      fail($sformatf("%s: quad 255 not taken on clk edge %0d after E (taken on edge %0d, -1 for not taken)", name, k,
+                     withdrawn_quad_edge));
+
+    // A FETCH answers with this capture, and only the next FETCH sees the bit cleared
+    if (!commit_next) begin
+      polls = 0;
+      do begin
+        packet({3'd0, 5'b00000}, ADDR_STATUS, FILLER, header, status);
+        polls++;
+      end while (status[1] !== 1'b1 && polls < POLL_LIMIT);
+      packet({3'd0, 5'b00000}, ADDR_FETCHED, FILLER, header, value);
+      $display("[clk %0d] %s: FETCHED %06h after %0d STATUS reads", cycle, name, value, polls);
+      if (status[1] !== 1'b1)
+        fail($sformatf("%s: no fresh value after %0d STATUS reads", name, polls));
+      if (value !== 24'h000005)
+        fail($sformatf("%s: FETCHED %06h, expected 000005 (sticky marker error, active enable 1)", name, value));
+      fetch(0, 24'h000000, value);
+      if (value !== 24'h000004)
+        fail($sformatf("%s: next FETCHED %06h, expected 000004 (marker error cleared)", name, value));
+      return;
+    end
+
+    // A COMMIT taken after the boundary keeps station 0 busy until the next
+    // one, and further writes are refused
+    if (k <= WITHDRAWN_TAKE_EDGE) begin
+      if (taken != WITHDRAWN_NEXT_QUADS)
+        fail($sformatf("%s: %0d of the next tile's first %0d quads taken, CONTROL = 0 must wait for its end", name,
+                       taken, WITHDRAWN_NEXT_QUADS));
+      busy_reads = 0;
+      for (int r = 0; r < WITHDRAWN_BUSY_READS; r++) begin
+        packet({3'd0, 5'b00000}, ADDR_STATUS, FILLER, header, status);
+        busy_reads += int'(status[0] === 1'b1);
+      end
+      if (busy_reads != WITHDRAWN_BUSY_READS)
+        fail($sformatf("%s: station 0 idle in %0d of %0d STATUS reads while the COMMIT waits for the tile boundary",
+                       name, WITHDRAWN_BUSY_READS - busy_reads, WITHDRAWN_BUSY_READS));
+      packet({3'd0, 5'b10000}, ADDR_CONTROL, 24'h000001, header, value);
+      if (header[3] !== 1'b1)
+        fail($sformatf("%s: CONTROL = 1 taken while the COMMIT waits", name));
+      packet({3'd0, 5'b10000}, ADDR_COMMIT, 24'h000000, header, value);
+      if (header[3] !== 1'b1)
+        fail($sformatf("%s: second COMMIT taken while the first waits", name));
+
+      // Still busy before the tile's last quad, and stopped right after it
+      withdrawn_offer(256 + WITHDRAWN_NEXT_QUADS, 510, taken);
+      if (taken != 255 - WITHDRAWN_NEXT_QUADS)
+        fail($sformatf("%s: %0d of %0d quads taken before the next boundary", name, taken, 255 - WITHDRAWN_NEXT_QUADS));
+      packet({3'd0, 5'b00000}, ADDR_STATUS, FILLER, header, status);
+      if (status[0] !== 1'b1)
+        fail($sformatf("%s: STATUS %06h one quad before the boundary, busy expected", name, status));
+      withdrawn_offer(511, 511 + WITHDRAWN_NEXT_QUADS, taken);
+      if (taken != 1)
+        fail($sformatf("%s: %0d quads taken from quad 511, CONTROL = 0 must stop the input at the boundary after it",
+                       name, taken));
+    end else if (taken != 0) begin
+      fail($sformatf("%s: %0d quads of the next tile taken, CONTROL = 0 must be active from the boundary on edge %0d",
+                     name, taken, k));
+    end
+
+    // The crossing ends, with CONTROL = 0 active
+    wait_idle(0, status);
+    fetch(0, 24'h000000, value);
+    $display("[clk %0d] %s: FETCHED %06h once station 0 is idle", cycle, name, value);
+    if (value !== 24'h000003)
+      fail($sformatf("%s: FETCHED %06h, expected 000003 (sticky marker error, input stopped, enable 0)", name, value));
+  endtask
+
+  task automatic withdrawn_commit_case();
+    int saved;
+    int trials;
+    int errors_before;
+    saved = accepted;
+    trials = 0;
+    errors_before = errors;
+    manual_input = 1'b1;
+    in_valid <= 1'b0;
+    $display("[clk %0d] withdrawn commit: a commit pending inside a tile, a ring reset, then a FETCH or a COMMIT against the tile boundary on clk edges 1 to %0d after its last byte",
+             cycle, WITHDRAWN_EDGES);
+    for (int variant = 0; variant < 2; variant++) begin
+      if (also(variant == 0 ? "withdrawn_fetch" : "withdrawn_commit")) begin
+        for (int k = 1; k <= WITHDRAWN_EDGES; k++) begin
+          withdrawn_trial(variant == 1, k);
+          trials++;
+        end
+      end
+    end
+    $display("[clk %0d] withdrawn commit: %0d sub-cases done, %0d errors", cycle, trials, errors - errors_before);
+
+    // Leave CONTROL 1 committed, from a main reset
+    trial_reset();
+    commit_control(1'b1);
+    accepted = saved;
+    manual_input = 1'b0;
+  endtask
+
   // Checks of release 1.5
   //
   // Each runs as one job of the ring agent, so that no case packet comes
@@ -2431,6 +2762,8 @@
     $display("FIGURE cycles %0d", cycle);
     if (also("commit_timing"))
       commit_timing();
+    if (also("withdrawn_fetch") || also("withdrawn_commit"))
+      withdrawn_commit_case();
     if (also("fullscale_patterns"))
       fullscale_patterns();
   endtask
