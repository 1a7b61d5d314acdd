// Top framing unit bench

`timescale 1ns/1ps

module top_frame_tb;

  localparam string FOLDER = "build/rtl_top/unit/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  // Input side of the top
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [69:0] in_data = '0;
  logic [3:0]  credit_return = '0;
  logic        commit_valid = 1'b0;
  logic [64:0] commit_data = '0;
  logic        commit_done;
  logic        fetch_valid = 1'b0;
  logic [23:0] fetch_data = '0;
  logic        fetch_done;
  logic [23:0] fetch_rdata;
  logic        config_load;
  logic        pending_valid;
  logic        pending_enable;
  logic        active_enable;
  logic [63:0] active_strength;
  logic        searching;
  logic        input_stopped;
  logic        marker_error;
  logic        clear_marker_error;
  logic        quad_valid;
  logic [63:0] quad_sample;
  logic [3:0]  quad_count;
  logic        quad_tile_start;
  logic        quad_stripe_start;
  logic        quad_tile_last;
  logic        tile_closing;
  logic [3:0]  scale_valid;
  logic [15:0] scale_value;

  sdn_top_frame u_frame (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .credit_return      (credit_return),
    .pending_valid      (pending_valid),
    .pending_enable     (pending_enable),
    .active_enable      (active_enable),
    .config_load        (config_load),
    .clear_marker_error (clear_marker_error),
    .status_searching   (searching),
    .input_stopped      (input_stopped),
    .marker_error       (marker_error),
    .quad_valid         (quad_valid),
    .quad_sample        (quad_sample),
    .quad_count         (quad_count),
    .quad_tile_start    (quad_tile_start),
    .quad_stripe_start  (quad_stripe_start),
    .quad_tile_last     (quad_tile_last),
    .tile_closing       (tile_closing)
  );

  sdn_top_config u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .commit_valid       (commit_valid),
    .commit_data        (commit_data),
    .commit_done        (commit_done),
    .fetch_valid        (fetch_valid),
    .fetch_data         (fetch_data),
    .fetch_done         (fetch_done),
    .fetch_rdata        (fetch_rdata),
    .config_load        (config_load),
    .pending_valid      (pending_valid),
    .pending_enable     (pending_enable),
    .active_enable      (active_enable),
    .active_strength    (active_strength),
    .searching          (searching),
    .input_stopped      (input_stopped),
    .marker_error       (marker_error),
    .clear_marker_error (clear_marker_error)
  );

  sdn_top_scale u_scale (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .quad_valid      (quad_valid),
    .quad_tile_start (quad_tile_start),
    .quad_tile_last  (quad_tile_last),
    .quad_count      (quad_count),
    .tile_closing    (tile_closing),
    .active_strength (active_strength),
    .scale_valid     (scale_valid),
    .scale_value     (scale_value)
  );

  // Vectors from the reference model
  logic [69:0]  quads_in  [65536];
  logic [69:0]  forwarded [65536];
  logic [63:0]  scales    [1024];
  logic [111:0] events    [64];
  logic [31:0]  lengths   [4];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Check every framed quad and its markers
  int forward_count = 0;
  int in_tile = 0;
  logic ready_before = 1'b0;
  int stop_window = 0;

  always @(negedge clk) begin
    if (rst_n && quad_valid) begin
      logic [69:0] got;
      got = {quad_stripe_start, quad_tile_start, quad_count, quad_sample};
      if (forward_count >= lengths[1]) begin
        fail($sformatf("quad %0d forwarded beyond the expected %0d", forward_count, lengths[1]));
      end else if (got !== forwarded[forward_count]) begin
        fail($sformatf("forwarded quad %0d is %h, expected %h", forward_count, got, forwarded[forward_count]));
      end
      in_tile = quad_tile_start ? 0 : in_tile + 1;
      if (quad_tile_last !== (in_tile == 255)) begin
        fail($sformatf("tile last flag wrong at forwarded quad %0d", forward_count));
      end
      if (quad_sample == 64'd0 && ready_before) begin
        fail($sformatf("zero quad %0d forwarded while in_ready was high", forward_count));
      end
      forward_count++;
    end
    ready_before = in_ready;
  end

  // Check the scales of every lane in tile order
  int scale_count [4] = '{0, 0, 0, 0};

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && scale_valid[lane]) begin
        if (scale_count[lane] >= lengths[2]) begin
          fail($sformatf("lane %0d scale beyond the expected tiles", lane));
        end else if (scale_value !== scales[scale_count[lane]][lane*16 +: 16]) begin
          fail($sformatf("lane %0d tile %0d scale %h, expected %h", lane, scale_count[lane], scale_value, scales[scale_count[lane]][lane*16 +: 16]));
        end
        scale_count[lane]++;
      end
    end
  end

  // Return credits like four partitions, late at times
  int outstanding [4] = '{0, 0, 0, 0};
  int due [4][$];
  int cycle = 0;
  int hold_until = 0;

  always @(negedge clk) begin
    cycle++;
    if ($urandom_range(0, 999) == 0) begin
      hold_until = cycle + $urandom_range(20, 80);
    end
    for (int lane = 0; lane < 4; lane++) begin
      credit_return[lane] = 1'b0;
      if (due[lane].size() != 0 && due[lane][0] <= cycle && cycle >= hold_until) begin
        void'(due[lane].pop_front());
        credit_return[lane] = 1'b1;
        outstanding[lane]--;
      end
      if (rst_n && quad_valid) begin
        outstanding[lane]++;
        due[lane].push_back(cycle + 7 + $urandom_range(0, 5));
        if (outstanding[lane] > 16) begin
          fail($sformatf("lane %0d holds %0d uncredited samples", lane, outstanding[lane]));
        end
      end
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      quiet = quad_valid ? 0 : quiet + 1;
    end
  endtask

  // Drop a streaming commit's request after its done
  logic flow_commit = 1'b0;

  always @(negedge clk) begin
    if (flow_commit && commit_done) begin
      $display("streaming commit done after %0d forwarded quads", forward_count);
      commit_valid = 1'b0;
      flow_commit = 1'b0;
    end
  end

  task automatic run_event(input logic [111:0] event_word);
    logic [3:0]  kind;
    logic [3:0]  expect_status;
    logic [64:0] data;
    int waited;
    string when;
    kind = event_word[79:76];
    expect_status = event_word[75:72];
    data = event_word[64:0];
    if (kind == 4'd3) begin
      $display("streaming commit at quad %0d: strengths %h", event_word[111:80], data[63:0]);
      commit_valid = 1'b1;
      commit_data = data;
      flow_commit = 1'b1;
      return;
    end
    in_valid = 1'b0;
    if (kind == 4'd0) begin
      $display("commit at quad %0d: enable %0d, strengths %h", event_word[111:80], data[64], data[63:0]);
      commit_valid = 1'b1;
      commit_data = data;
      waited = 0;
      while (!commit_done) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          fail("commit never done");
          break;
        end
      end
      if (active_enable !== data[64] || active_strength !== data[63:0]) begin
        fail("commit done before its values were active");
      end
      @(negedge clk);
      commit_valid = 1'b0;
      repeat (3) @(negedge clk);
    end else if (kind == 4'd1 || kind == 4'd4) begin
      when = "";
      if (kind == 4'd1) begin
        wait_idle();
      end else begin
        when = " during completion";
      end
      fetch_valid = 1'b1;
      fetch_data = {23'd0, data[0]};
      while (!fetch_done) begin
        @(negedge clk);
      end
      $display("fetch at quad %0d%s: status %b, expected %b", event_word[111:80], when, fetch_rdata[3:0], expect_status);
      if (fetch_rdata[3:0] !== expect_status) begin
        fail($sformatf("fetched status %b, expected %b", fetch_rdata[3:0], expect_status));
      end
      @(negedge clk);
      fetch_valid = 1'b0;
      repeat (3) @(negedge clk);
    end else begin
      $display("stop at quad %0d: holding the next quad for 200 cycles", event_word[111:80]);
      in_valid = 1'b1;
      in_data = quads_in[event_word[111:80]];
      repeat (200) begin
        @(negedge clk);
        if (in_ready) begin
          fail("a quad was accepted while the input was stopped");
        end
      end
      if (!input_stopped) begin
        fail("input_stopped low while stopped between tiles");
      end
      in_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  initial begin
    int next_event;
    lengths[0] = 0;
    $readmemh({FOLDER, "frame_len.hex"}, lengths);
    if (lengths[0] == 0) begin
      $display("BENCH FAIL no vectors in %s (run tests/unit/top_frame_vectors.py)", FOLDER);
      $finish;
    end
    $readmemh({FOLDER, "frame_in.hex"}, quads_in);
    $readmemh({FOLDER, "frame_fwd.hex"}, forwarded);
    $readmemh({FOLDER, "frame_scale.hex"}, scales);
    $readmemh({FOLDER, "frame_events.hex"}, events);
    $display("top_frame_tb: %0d quads in, %0d to forward, %0d tiles, %0d events", lengths[0], lengths[1], lengths[2], lengths[3]);

    // Reset
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    if (searching !== 1'b0 && searching !== 1'b1) begin
      fail("searching unknown after reset");
    end

    // Stream the quads with gaps, running each event at its quad index
    next_event = 0;
    for (int index = 0; index <= lengths[0]; index++) begin
      while (next_event < lengths[3] && events[next_event][111:80] == index) begin
        run_event(events[next_event]);
        next_event++;
      end
      if (index == lengths[0]) begin
        break;
      end
      if (index % 4096 == 0) begin
        $display("quad %0d of %0d, %0d forwarded", index, lengths[0], forward_count);
      end
      if ($urandom_range(0, 9) == 0) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_data = quads_in[index];
      while (!in_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    wait_idle();
    repeat (20) @(negedge clk);

    // Totals
    $display("forwarded %0d of %0d, scales %0d %0d %0d %0d of %0d", forward_count, lengths[1],
             scale_count[0], scale_count[1], scale_count[2], scale_count[3], lengths[2]);
    if (forward_count != lengths[1]) begin
      fail("forwarded count differs");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (scale_count[lane] != lengths[2]) begin
        fail($sformatf("lane %0d scale count differs", lane));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
