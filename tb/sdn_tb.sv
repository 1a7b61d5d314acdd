// Orthosie-SDN top-level testbench
`timescale 1ns / 1ps

module sdn_tb;

  // Case file limits
  localparam int MAX_IN = 32768;
  localparam int MAX_OUT = 32768;
  localparam int MAX_CFG = 4096;
  localparam int MAX_RING = 4096;

  // Ring timing
  localparam int RING_DELAY = 5;
  localparam int RING_FIRST_EDGE = 3;
  localparam real RING_HALF = 2.5;
  localparam int RING_RETURN_LIMIT = 40;
  localparam int POLL_LIMIT = 400;
  localparam int RETRY_LIMIT = 100;
  localparam int RING_REPORTS = 12;

  // Resets and watchdog
  localparam int MAIN_RESET_CYCLES = 20;
  localparam int SHORT_RESET_CYCLES = 1;
  localparam int SHORT_RESET_QUAD = 4500;
  localparam int IDLE_RESET_QUAD = 1280;
  localparam int LONG_RESET_CYCLES = 160;
  localparam int RING_RESET_CYCLES = 4;
  localparam int READY_RISE_LIMIT = 16;
  localparam int STALL_LIMIT = 60000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int LINGER_CYCLES = 1500;
  localparam int MAX_ERRORS = 20;

  // Event kinds
  localparam int WRITE_PAUSE = 0;
  localparam int WRITE_FLOW = 1;
  localparam int RESET_MAIN = 2;
  localparam int RESET_RING = 3;
  localparam int FETCH_CHECK = 4;
  localparam int STOP = 5;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STRENGTH0 = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h05;
  localparam logic [7:0] ADDR_LOAD = 8'h03;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h09;
  localparam logic [7:0] ADDR_FETCH = 8'h0A;
  localparam logic [7:0] ADDR_FETCHED = 8'h0B;
  localparam logic [7:0] ADDR_PROFILE = 8'h40;
  localparam logic [23:0] TOP_ID = 24'h5D4E00;
  localparam logic [23:0] PLANE_ID = 24'h5D5000;
  localparam logic [23:0] FILLER = 24'hA5C35A;

  // Design ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [69:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  sdn_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  string case_dir;
  int seed;
  real period_ns;
  real clk_low;
  real clk_high;
  real ring_phase;
  bit random_valid;
  bit random_ready;
  bit reset_window;
  bit measure_rate;

  // Case contents
  logic [71:0] in_mem [0:MAX_IN-1];
  logic [63:0] out_mem [0:MAX_OUT-1];
  logic [63:0] pre_mem [0:MAX_OUT-1];
  logic [79:0] cfg_mem [0:MAX_CFG-1];
  logic [31:0] len_mem [0:3];
  logic [39:0] ring_mem [0:MAX_RING-1];
  int in_count;
  int out_count;
  int cfg_count;
  int pre_count;

  // Progress and results
  int errors = 0;
  longint cycle = 0;
  longint progress_cycle = 0;
  longint ring_cycle = 0;
  int accepted = 0;
  int hold_at = 0;
  bit stopped = 1'b0;
  bit checking_pre = 1'b0;
  int outputs = 0;
  int pre_outputs = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint ready_low_cycles = 0;
  longint valid_low_cycles = 0;
  longint output_held_cycles = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  longint reset_release_cycle = -1;
  bit watch_ready = 1'b0;
  bit expect_offer = 1'b0;
  int reset_index = -1;
  longint ready_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
  longint long_hold_end = 0;
  bit long_hold_done = 1'b0;
  int restart_index = -1;
  int restart_cycles = MAIN_RESET_CYCLES;
  bit restart_idle = 1'b0;
  bit withdraw = 1'b0;
  bit probe_profile = 1'b0;
  int probes = 0;
  logic [20:0] profile_shadow [1:4][0:63];
  bit profile_known [1:4][0:63];

  // Checks added in release 1.4, each switched on by +also=NAME or by a
  // comma-separated list +also=NAME,NAME
  string also_name = "";
  string also_list [$];
  bit manual_input = 1'b0;
  bit output_hold = 1'b0;
  int pause_left = 0;
  longint ready_hold_end = 0;
  int ready_holds = 0;
  int next_ready_hold = 0;
  int phase_holds = 0;
  bit pattern_active = 1'b0;
  int pattern_stripe = 0;
  int pattern_outputs = 0;
  int pattern_worst = 0;
  bit pileup_done = 1'b0;
  longint held_cycles = 0;
  real clk_edge_time = 0.0;
  longint phase_sent = 0;

  // Stall pattern
  logic [31:0] valid_state;
  logic [31:0] ready_state;
  logic [31:0] junk_state;
  int valid_percent = 100;
  int ready_percent = 100;

  // Ring jobs
  localparam logic [7:0] OP_PACKET = 8'd0;
  localparam logic [7:0] OP_TAKEN = 8'd1;
  localparam logic [7:0] OP_FLOW = 8'd2;
  localparam logic [7:0] OP_FETCH = 8'd3;
  localparam logic [7:0] OP_PAIR = 8'd4;
  localparam logic [7:0] OP_LOAD_WAIT = 8'd5;
  localparam logic [7:0] OP_WAIT_IDLE = 8'd6;
  localparam logic [7:0] OP_RING_RESET = 8'd7;
  localparam logic [7:0] OP_SEND = 8'd8;
  localparam logic [7:0] OP_MAIN_RESET = 8'd9;
  localparam logic [7:0] OP_IDS = 8'd10;
  localparam logic [7:0] OP_PARTIAL = 8'd11;
  localparam logic [7:0] OP_RESET_COMMIT = 8'd12;
  localparam logic [7:0] OP_RESET_FETCH = 8'd13;

  typedef struct packed {
    logic [7:0] op;
    logic [7:0] header;
    logic [7:0] addr;
    logic [23:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [7:0] header2;
    logic [7:0] addr2;
    logic [23:0] value2;
    logic [31:0] index;
  } ring_job_t;

  ring_job_t job_q [$];
  string note_q [$];
  string last_note = "";
  int jobs_pushed = 0;
  int jobs_done = 0;
  int burst_requests = 0;
  int burst_served = 0;
  int burst_count = 0;
  int burst_gap = 0;
  int burst_first_length = 5;
  logic [7:0] ret_q [$];
  logic [RING_DELAY-1:0] sent_history = '0;
  bit ring_stream = 1'b0;
  logic [7:0] pk_hdr [0:15];
  logic [7:0] pk_addr [0:15];
  logic [23:0] pk_data [0:15];
  logic [7:0] rt_hdr [0:15];
  logic [7:0] rt_addr [0:15];
  logic [23:0] rt_data [0:15];

  // Report a failed check
  function automatic void fail(input string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR [clk %0d, ring %0d, %0t] %s", cycle, ring_cycle, $realtime, text);
    if (errors == MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    $display("summary: test %s, %0d quads accepted, %0d outputs checked, %0d clk cycles, %0d errors",
             test_name, accepted, outputs, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Clocks
  initial begin
    wait (clk_low > 0.0);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    wait (ring_phase > 0.0);
    #(ring_phase);
    forever begin
      #(RING_HALF) ring_clk = 1'b1;
      #(RING_HALF) ring_clk = 1'b0;
    end
  end

  // Main clock side: handshakes, port checks and input drive
  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_time = $realtime;

    // Check the ports while in reset
    if (rst_n !== 1'b1) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b while rst_n is low", in_ready));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is %b while rst_n is low", out_valid));
    end else begin
      if (in_ready !== 1'b0 && in_ready !== 1'b1)
        fail("in_ready is unknown after reset");
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid is unknown after reset");
    end

    // Time the first ready after a main reset
    if (watch_ready && rst_n === 1'b1 && in_ready === 1'b1) begin
      watch_ready = 1'b0;
      $display("[clk %0d] in_ready rose %0d cycles after rst_n rose, in_valid %b, quad %0d, stripe start %b",
               cycle, cycle - reset_release_cycle, in_valid, accepted, in_mem[accepted][69]);
      if (cycle - reset_release_cycle > READY_RISE_LIMIT)
        fail($sformatf("in_ready rose only %0d cycles after the reset", cycle - reset_release_cycle));
      if (expect_offer && in_valid !== 1'b1)
        fail("no quad offered in the first cycle after the main reset");
    end
    if (watch_ready && rst_n === 1'b1 && cycle - reset_release_cycle > READY_RISE_LIMIT) begin
      watch_ready = 1'b0;
      fail($sformatf("in_ready still low %0d cycles after the reset", READY_RISE_LIMIT));
    end

    // Count accepted quads
    if (rst_n === 1'b1 && in_valid && in_ready === 1'b1) begin
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      accepted = accepted + 1;
      progress_cycle = cycle;
      shape_after_accept();
    end else if (measure_rate && first_accept_cycle >= 0 && accepted < in_count && in_valid) begin
      ready_low_cycles = ready_low_cycles + 1;
    end

    // Count stalls
    if (first_accept_cycle >= 0 && accepted < in_count && !in_valid)
      valid_low_cycles = valid_low_cycles + 1;
    if (out_valid === 1'b1 && !out_ready)
      output_held_cycles = output_held_cycles + 1;

    // Check a held output
    if (held_valid && rst_n === 1'b1) begin
      if (out_valid !== 1'b1)
        fail("out_valid dropped while out_ready was low");
      else if (out_data !== held_data)
        fail($sformatf("out_data changed from %h to %h while out_ready was low", held_data, out_data));
    end
    held_valid = rst_n === 1'b1 && out_valid === 1'b1 && !out_ready;
    held_data = out_data;

    // Compare an output quad
    if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready) begin
      progress_cycle = cycle;
      if (pattern_active) begin
        pattern_output(out_data);
      end else if (checking_pre) begin
        if (pre_outputs >= pre_count)
          fail($sformatf("output %0d before the reset is past the end of out_pre.hex", pre_outputs));
        else if (out_data !== pre_mem[pre_outputs])
          fail($sformatf("output %0d before the reset: expected %h, got %h", pre_outputs,
                         pre_mem[pre_outputs], out_data));
        pre_outputs = pre_outputs + 1;
      end else begin
        if (outputs >= out_count)
          fail($sformatf("output %0d is past the end of out.hex (%0d quads)", outputs, out_count));
        else if (out_data !== out_mem[outputs])
          fail($sformatf("output %0d: expected %h, got %h", outputs, out_mem[outputs], out_data));
        outputs = outputs + 1;
        if (outputs % 1024 == 0)
          $display("[clk %0d] %0d of %0d outputs checked, %0d quads accepted", cycle, outputs, out_count, accepted);
      end
    end

    // Watchdog
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d quads accepted, %0d outputs, %0d ring jobs done",
                     STALL_LIMIT, accepted, outputs, jobs_done));
      finish_run();
    end

    // Drive the input
    junk_state = next_random(junk_state);
    if (withdraw) begin
      withdraw = 1'b0;
      in_valid <= 1'b0;
      in_data <= {junk_state[5:0], junk_state, junk_state};
    end else if (!manual_input && !(in_valid && in_ready !== 1'b1)) begin
      if (random_valid) begin
        valid_state = next_random(valid_state);
        if (cycle % 1024 == 0)
          valid_percent = (valid_state[7:0] < 8'd90) ? 100 : (valid_state[7:0] < 8'd160) ? 90 :
                          (valid_state[7:0] < 8'd210) ? 60 : (valid_state[7:0] < 8'd240) ? 30 : 5;
      end
      if (!stopped && accepted < hold_at && accepted < in_count && !input_paused() &&
          (!random_valid || int'(valid_state[31:16] % 100) < valid_percent)) begin
        in_valid <= 1'b1;
        in_data <= in_mem[accepted][69:0];
      end else begin
        in_valid <= 1'b0;
        in_data <= {junk_state[5:0], junk_state, junk_state};
      end
    end

    // Drive the output ready
    if (random_ready) begin
      ready_state = next_random(ready_state);
      if (cycle % 1024 == 512)
        ready_percent = (ready_state[7:0] < 8'd80) ? 100 : (ready_state[7:0] < 8'd150) ? 80 :
                        (ready_state[7:0] < 8'd200) ? 50 : (ready_state[7:0] < 8'd235) ? 20 : 0;
      if (!long_hold_done && in_count > 0 && accepted >= in_count / 2) begin
        long_hold_done = 1'b1;
        long_hold_end = cycle + 6000;
        $display("[clk %0d] out_ready held low for 6000 cycles", cycle);
      end
      out_ready <= cycle >= long_hold_end && int'(ready_state[31:16] % 100) < ready_percent;
    end else if (reset_window) begin
      out_ready <= !(reset_index >= 0 && accepted + 256 >= reset_index && cycle < ready_hold_until);
    end else begin
      out_ready <= 1'b1;
    end
    if (output_hold || output_paused())
      out_ready <= 1'b0;
  end

  // Stripe change with the output held
  //
  // A tile waits only for the drain of the block that shares its bank rows.
  // After a stripe of an odd count of tile rows, the last finished band is in
  // the other bank from the next stripe's first tile row, so with the output
  // held once the bands before it have left, the input must still run on
  // through the first tile of the next stripe.
  localparam int STRIPE_HOLD_LIMIT = 20000;
  localparam int TILE_ROW_QUADS = 17 * 256;
  localparam int BAND_QUADS = 8 * 128;

  initial begin
    int stripe_start;
    int rows;
    int band_outputs;
    longint hold_start;
    read_also();
    if (also("stripe_hold")) begin
      wait (in_count > 0);
      @(negedge clk);
      stripe_start = 0;
      for (int q = 1; q < in_count && stripe_start == 0; q++)
        if (in_mem[q][69])
          stripe_start = q;
      rows = stripe_start / TILE_ROW_QUADS;
      if (stripe_start == 0 || stripe_start % TILE_ROW_QUADS != 0 || rows < 3 || rows % 2 == 0) begin
        fail($sformatf("stripe_hold needs a first stripe of an odd count of 3 or more tile rows (stripe start at quad %0d)",
                       stripe_start));
      end else begin
        band_outputs = (rows - 2) * BAND_QUADS;
        wait (outputs >= band_outputs);
        hold_start = cycle;
        output_hold = 1'b1;
        $display("[clk %0d] output held after %0d outputs, before the last band of a stripe of %0d tile rows; input at quad %0d",
                 cycle, outputs, rows, accepted);
        while (accepted < stripe_start + 256 && cycle - hold_start < STRIPE_HOLD_LIMIT)
          @(negedge clk);
        if (accepted < stripe_start + 256)
          fail($sformatf("input stopped at quad %0d with the output held, short of the first tile of the stripe at quad %0d",
                         accepted, stripe_start));
        else
          $display("[clk %0d] first tile of the next stripe accepted with the output held, %0d outputs", cycle, outputs);
        output_hold = 1'b0;
      end
    end
  end

  // Split +also into its names and check each
  function automatic void read_also();
    string known [$];
    string name;
    known = '{"stripe_hold", "commit_timing", "credit_trickle", "drain_restart", "input_bursts", "scale_pileup",
              "tile_end_pause", "output_phases", "search_junk", "reset_tile_start", "reset_held",
              "fullscale_patterns"};
    also_list.delete();
    void'($value$plusargs("also=%s", also_name));
    name = "";
    for (int i = 0; i <= also_name.len(); i++) begin
      if (i == also_name.len() || also_name[i] == ",") begin
        if (name != "")
          also_list.push_back(name);
        name = "";
      end else begin
        name = {name, also_name.substr(i, i)};
      end
    end
    foreach (also_list[i]) begin
      bit found;
      found = 1'b0;
      foreach (known[k])
        if (known[k] == also_list[i])
          found = 1'b1;
      if (!found)
        fail($sformatf("unknown check %s", also_list[i]));
    end
    if (also_list.size() > 0)
      $display("checks added to the run:%s", also_text());
  endfunction

  function automatic string also_text();
    string text;
    text = "";
    foreach (also_list[i])
      text = {text, " ", also_list[i]};
    return text;
  endfunction

  function automatic bit also(input string name);
    foreach (also_list[i])
      if (also_list[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // Input and output timing of the added checks
  //
  // These change only when quads are offered and taken, so every output is
  // still compared with the model's out.hex.
  localparam int BLOCK_SAMPLES = 64;
  localparam int RESTART_STEP = 67;
  localparam int PILEUP_CYCLES = 5000;
  localparam int PHASE_HOLD_CYCLES = 2500;
  localparam int JUNK_QUADS = 96;

  // Set up a gap after the quad just taken
  function automatic void shape_after_accept();
    if (also("input_bursts") && accepted >= TILE_ROW_QUADS && accepted % 4 == 0)
      pause_left = (accepted / 4) % 4;
    if (also("tile_end_pause") && accepted % 256 == 0)
      pause_left = 12 + (accepted / 256) % 9;
  endfunction

  function automatic bit input_paused();
    if (pause_left > 0) begin
      pause_left--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit output_paused();
    int period;

    // Return output credits one at a time, 2 to 7 cycles apart, changing at each block
    if (also("credit_trickle") && outputs < out_count) begin
      period = 2 + (outputs / BLOCK_SAMPLES) % 6;
      if (cycle % period != 0)
        return 1'b1;
    end

    // Stop the output for 24 to 32 cycles every 67 outputs, so that the drain
    // restarts at every word of a block in turn
    if (also("drain_restart") && ready_hold_end <= cycle && outputs >= next_ready_hold + RESTART_STEP &&
        outputs < out_count) begin
      next_ready_hold = next_ready_hold + RESTART_STEP;
      ready_hold_end = cycle + 24 + ready_holds % 9;
      ready_holds++;
    end

    // Stop the output from the first output of the first band, so that the
    // tiles of the third tile row wait in the input buffers
    if (also("scale_pileup") && !pileup_done && outputs > 0) begin
      ready_hold_end = cycle + PILEUP_CYCLES;
      pileup_done = 1'b1;
      $display("[clk %0d] scale_pileup: output held for %0d cycles from output %0d, input at quad %0d", cycle,
               PILEUP_CYCLES, outputs, accepted);
    end

    // Stop the output at four places of the second tile row
    if (also("output_phases") && phase_holds < 4 &&
        accepted >= TILE_ROW_QUADS + phase_holds * (4 * 256 + 37) + 2 * 256) begin
      ready_hold_end = cycle + PHASE_HOLD_CYCLES;
      $display("[clk %0d] output_phases: output held for %0d cycles at quad %0d (quad %0d of its tile)", cycle,
               PHASE_HOLD_CYCLES, accepted, accepted % 256);
      phase_holds++;
    end

    if (cycle < ready_hold_end) begin
      held_cycles++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Offer quads that the top must discard while it searches: no markers, a
  // tile start alone and a stripe start alone. Each must be taken at once.
  task automatic search_junk();
    int taken;
    manual_input = 1'b1;
    @(negedge clk);
    taken = accepted;
    for (int q = 0; q < JUNK_QUADS; q++) begin
      in_valid <= 1'b1;
      in_data <= {(q % 3 == 1) ? 2'b10 : (q % 3 == 2) ? 2'b01 : 2'b00, 4'(q), junk_state, junk_state};
      @(negedge clk);
      if (in_ready !== 1'b1)
        fail($sformatf("search_junk: in_ready low for discarded quad %0d while the top searches", q));
    end
    in_valid <= 1'b0;
    @(negedge clk);
    $display("[clk %0d] search_junk: %0d quads without both markers taken and discarded", cycle,
             accepted - taken);
    if (accepted - taken != JUNK_QUADS)
      fail($sformatf("search_junk: %0d of %0d quads taken", accepted - taken, JUNK_QUADS));
    accepted = taken;
    first_accept_cycle = -1;
    manual_input = 1'b0;
  endtask

  // Main resets inside a tile, as restarts of the case. reset_tile_start pulls
  // rst_n low for one cycle just after quad 0 of a tile is taken. reset_held
  // holds the output from the start, so that the third tile row's first tile
  // stops in the input buffers, and resets there.
  initial begin
    #0.01;
    if (also("reset_tile_start")) begin
      restart_index = TILE_ROW_QUADS + 5 * 256 + 1;
      restart_cycles = SHORT_RESET_CYCLES;
    end
    if (also("reset_held")) begin
      restart_index = 2 * TILE_ROW_QUADS + 8;
      output_hold = 1'b1;
      wait (restart_index < 0);
      output_hold = 1'b0;
      $display("[clk %0d] reset_held: output released after the reset with the input buffers holding a tile",
               cycle);
    end
  end

  // Full-scale patterns through a gain of 1.0
  //
  // With GAIN_FLOOR at 32768 every bin passes unscaled, so the output is the
  // input to within the rounding of the transforms. Each lane gets its own
  // full-scale pattern (checkerboard, its inverse, column pairs, alternate
  // rows), and the second stripe turns the patterns by one lane, so that every
  // plane sees two of them in its forward column FFT.
  localparam logic [7:0] FLOOR_REGISTER = 8'h04;
  localparam int PATTERN_ROWS = 3;
  localparam int PATTERN_STRIPES = 2;
  localparam int PATTERN_TOLERANCE = 256;
  localparam int PATTERN_DRAIN_LIMIT = 20000;

  function automatic logic [15:0] pattern_sample(input int pattern, input int row, input int column);
    bit high;
    case (pattern % 4)
      0: high = ((row + column) & 1) == 1;
      1: high = ((row + column) & 1) == 0;
      2: high = (column & 2) != 0;
      default: high = (row & 1) == 1;
    endcase
    return high ? 16'hFFFF : 16'h0000;
  endfunction

  function automatic logic [69:0] pattern_quad(input int stripe, input int index);
    int tile_row;
    int tile;
    int y;
    int x;
    logic [69:0] quad;
    tile_row = index / TILE_ROW_QUADS;
    tile = (index % TILE_ROW_QUADS) / 256;
    y = (index % 256) / 16;
    x = index % 16;
    quad = '0;
    for (int lane = 0; lane < 4; lane++)
      quad[16*lane +: 16] = pattern_sample(lane + stripe, 8 * tile_row - 8 + y, 8 * tile - 8 + x);
    quad[67:64] = 4'd1;
    quad[68] = (index % 256) == 0;
    quad[69] = index == 0;
    return quad;
  endfunction

  // Compare one output with the pattern at its place
  function automatic void pattern_output(input logic [63:0] data);
    int band;
    int block;
    int row;
    int column;
    int expected;
    int difference;
    band = pattern_outputs / (16 * 64);
    block = (pattern_outputs / 64) % 16;
    row = 8 * band + (pattern_outputs % 64) / 8;
    column = 8 * block + pattern_outputs % 8;
    for (int lane = 0; lane < 4; lane++) begin
      expected = pattern_sample(lane + pattern_stripe, row, column);
      difference = int'(data[16*lane +: 16]) - expected;
      if (difference < 0)
        difference = -difference;
      if (difference > pattern_worst)
        pattern_worst = difference;
      if (difference > PATTERN_TOLERANCE)
        fail($sformatf("fullscale_patterns: stripe %0d output %0d lane %0d (row %0d, column %0d): %04h, expected %04h within %0d",
                       pattern_stripe, pattern_outputs, lane, row, column, data[16*lane +: 16], expected,
                       PATTERN_TOLERANCE));
    end
    pattern_outputs++;
  endfunction

  task automatic fullscale_patterns();
    int expected_outputs;
    int taken;
    int quad;
    expected_outputs = (PATTERN_ROWS - 1) * 16 * 64;
    manual_input = 1'b1;
    in_valid <= 1'b0;
    trial_reset();

    // Set a gain of 1.0 in every partition
    write_until_taken(7, ADDR_LOAD, 24'h000001);
    wait_load_mode(7);
    write_until_taken(7, FLOOR_REGISTER, 24'h008000);
    write_until_taken(7, ADDR_LOAD, 24'h000000);
    $display("[clk %0d] fullscale_patterns: GAIN_FLOOR 32768 in every partition", cycle);

    for (int stripe = 0; stripe < PATTERN_STRIPES; stripe++) begin
      pattern_stripe = stripe;
      pattern_outputs = 0;
      pattern_active = 1'b1;
      @(negedge clk);
      taken = accepted;
      quad = 0;
      in_valid <= 1'b1;
      in_data <= pattern_quad(stripe, 0);
      while (quad < PATTERN_ROWS * TILE_ROW_QUADS && cycle - progress_cycle < STALL_LIMIT) begin
        @(negedge clk);
        if (accepted != taken) begin
          taken = accepted;
          quad++;
          in_data <= pattern_quad(stripe, quad);
        end
      end
      in_valid <= 1'b0;
      in_data <= {junk_state[5:0], junk_state, junk_state};
      while (pattern_outputs < expected_outputs && cycle - progress_cycle < PATTERN_DRAIN_LIMIT)
        @(negedge clk);
      if (pattern_outputs != expected_outputs)
        fail($sformatf("fullscale_patterns: %0d of %0d outputs of stripe %0d", pattern_outputs, expected_outputs,
                       stripe));
      $display("[clk %0d] fullscale_patterns: stripe %0d, %0d outputs, largest difference %0d", cycle, stripe,
               pattern_outputs, pattern_worst);
    end
    repeat (LINGER_CYCLES / 10) @(negedge clk);
    pattern_active = 1'b0;
    manual_input = 1'b0;
  endtask

  // Commit landing against a FETCH
  //
  // COMMIT and FETCH of the top cross by the same request, so packets sent at
  // the same phase of ring_clk and clk reach the clk side in the same cycle. A
  // FETCH captures the status in that cycle. A commit that arrives while the
  // top searches is active at once, from the second clk edge on, so CONTROL = 0
  // drops in_ready in the cycle after that edge. Each trial starts from a main
  // reset, with the top searching, and sends its packet on a repeat of one
  // phase of the two clocks.
  function automatic int common_divisor(input int a, input int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic trial_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (MAIN_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (READY_RISE_LIMIT) @(negedge clk);
    if (in_ready !== 1'b1)
      fail("in_ready low after a main reset with the top searching");
    progress_cycle = cycle;
  endtask

  // Send one packet from the next falling ring_clk edge of the given phase, or
  // from this one when called on it. The clk cycle of its first byte is kept
  // in phase_sent.
  task automatic phase_packet(input longint base, input int period, input bit on_edge,
                              input logic [7:0] header, input logic [7:0] addr, input logic [23:0] value,
                              output logic [7:0] returned_header);
    logic [7:0] bytes [0:4];
    int waited;
    bytes = '{header, addr, value[23:16], value[15:8], value[7:0]};
    if (!on_edge)
      @(negedge ring_clk);
    while ((ring_cycle - base) % period != 0)
      @(negedge ring_clk);
    phase_sent = cycle;
    for (int b = 0; b < 5; b++) begin
      if (b > 0)
        @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[b];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = junk_state[23:16];
    waited = 0;
    while (ret_q.size() < 5 && waited < RING_RETURN_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    #0.01;
    returned_header = 8'hFF;
    if (ret_q.size() < 5) begin
      fail($sformatf("packet %02h %02h did not come back on the ring", header, addr));
    end else begin
      returned_header = ret_q.pop_front();
      for (int b = 1; b < 5; b++)
        void'(ret_q.pop_front());
    end
    ret_q.delete();
    progress_cycle = cycle;
  endtask

  // Offer one stripe start in the given clk cycle, from a falling edge
  task automatic offer_stripe_start(input longint at);
    while (cycle < at)
      @(negedge clk);
    if (cycle != at || in_ready !== 1'b1)
      fail($sformatf("stripe start for clk %0d not offered (clk %0d, in_ready %b)", at, cycle, in_ready));
    in_valid <= 1'b1;
    in_data <= {2'b11, 4'd0, 64'd0};
    @(negedge clk);
    in_valid <= 1'b0;
    in_data <= {junk_state[5:0], junk_state, junk_state};
  endtask

  task automatic commit_timing();
    int ring_ps;
    int period_ps;
    int period;
    longint base;
    longint sent;
    longint stop_delay;
    logic [7:0] header;
    logic [23:0] status;
    logic [23:0] value;
    logic [23:0] expected;
    ring_ps = int'(2000.0 * RING_HALF);
    period_ps = int'(1000.0 * period_ns);
    period = period_ps / common_divisor(period_ps, ring_ps);
    $display("[clk %0d] commit timing: trials every %0d ring cycles, where both clocks repeat their phase", cycle,
             period);
    manual_input = 1'b1;
    in_valid <= 1'b0;
    write_until_taken(0, ADDR_CONTROL, 24'h000000);
    trial_reset();

    // Take a phase with no clk edge near the falling ring_clk edge
    @(negedge ring_clk);
    while ($realtime - clk_edge_time < 0.05 || $realtime - clk_edge_time > period_ns - 0.05)
      @(negedge ring_clk);
    base = ring_cycle;

    // Commit CONTROL = 0 and time the stop
    phase_sent = -1;
    fork
      phase_packet(base, period, 1'b1, {3'd0, 5'b10000}, ADDR_COMMIT, 24'h000000, header);
      begin
        wait (phase_sent >= 0);
        @(negedge clk);
        while (in_ready === 1'b1 && cycle - phase_sent < 400)
          @(negedge clk);
        stop_delay = cycle - phase_sent;
      end
    join
    sent = phase_sent;
    if (header[3] !== 1'b0)
      fail("commit timing: the COMMIT was refused");
    if (in_ready !== 1'b0) begin
      fail($sformatf("commit timing: in_ready still high %0d cycles after a COMMIT of CONTROL = 0", stop_delay));
      stop_delay = 0;
    end else begin
      $display("[clk %0d] COMMIT of CONTROL = 0 sent at clk %0d, in_ready low from %0d cycles later", cycle, sent,
               stop_delay);
    end
    wait_idle(0, status);

    // A FETCH with the same timing captures the search one cycle before the commit is active
    for (int trial = 0; trial < 2 && stop_delay > 0; trial++) begin
      trial_reset();
      expected = (trial == 0) ? 24'h000004 : 24'h00000C;
      phase_sent = -1;
      fork
        phase_packet(base, period, 1'b0, {3'd0, 5'b10000}, ADDR_FETCH, 24'h000000, header);
        begin
          wait (phase_sent >= 0);
          offer_stripe_start(phase_sent + stop_delay - 3 + trial);
        end
      join
      sent = phase_sent;
      if (header[3] !== 1'b0)
        fail("commit timing: the FETCH was refused");
      wait_idle(0, status);
      packet({3'd0, 5'b00000}, ADDR_FETCHED, FILLER, header, value);
      $display("[clk %0d] FETCH sent at clk %0d, stripe start offered %0d cycles later: FETCHED %06h, expected %06h",
               cycle, sent, stop_delay - 3 + trial, value, expected);
      if (value !== expected)
        fail($sformatf("commit timing: FETCHED %06h with the stripe start %0d cycles after the FETCH, expected %06h",
                       value, stop_delay - 3 + trial, expected));
    end
    trial_reset();
    manual_input = 1'b0;
  endtask

  // Ring side: forwarding delay and returned bytes
  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b while ring_rst_n is low", ring_out_valid));
      sent_history = '0;
      ret_q.delete();
    end else begin
      if (!ring_stream && ring_out_valid !== sent_history[RING_DELAY-1])
        fail($sformatf("ring_out_valid is %b, expected %b from the byte sent %0d ring cycles before",
                       ring_out_valid, sent_history[RING_DELAY-1], RING_DELAY));
      if (!ring_stream && ring_out_valid === 1'b1)
        ret_q.push_back(ring_out_data);
      sent_history = {sent_history[RING_DELAY-2:0], ring_in_valid};
    end
  end

  // Check the outputs shortly after a reset is asserted, ahead of the next clock edge
  task automatic check_ring_silent();
    #0.05;
    if (ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b right after ring_rst_n fell", ring_out_valid));
  endtask

  task automatic check_main_quiet();
    #0.05;
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b, out_valid %b right after rst_n fell", in_ready, out_valid));
  endtask

  // Byte server: sends pk_*[0..burst_count-1], each followed by burst_gap idle cycles
  initial begin
    logic [7:0] bytes [0:4];
    int length;
    forever begin
      @(negedge ring_clk);
      if (burst_served != burst_requests) begin
        if (ret_q.size() != 0) begin
          fail($sformatf("%0d ring bytes returned without a packet", ret_q.size()));
          ret_q.delete();
        end
        for (int i = 0; i < burst_count; i++) begin
          bytes[0] = pk_hdr[i];
          bytes[1] = pk_addr[i];
          bytes[2] = pk_data[i][23:16];
          bytes[3] = pk_data[i][15:8];
          bytes[4] = pk_data[i][7:0];
          length = (i == 0) ? burst_first_length : 5;
          for (int b = 0; b < length + burst_gap; b++) begin
            if (i > 0 || b > 0)
              @(negedge ring_clk);
            ring_in_valid = b < length;
            ring_in_data = (b < length) ? bytes[b] : junk_state[15:8];
          end
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = junk_state[23:16];
        burst_first_length = 5;
        burst_served = burst_requests;
      end
    end
  end

  // Send a burst and collect what comes back
  task automatic ring_burst(input int count, input int gap, input bit collect);
    int waited;
    burst_count = count;
    burst_gap = gap;
    burst_requests++;
    while (burst_served != burst_requests)
      @(posedge ring_clk);
    if (!collect)
      return;
    waited = 0;
    while (ret_q.size() < 5 * count && waited < RING_RETURN_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    #0.01;
    for (int i = 0; i < count; i++) begin
      if (ret_q.size() >= 5) begin
        rt_hdr[i] = ret_q.pop_front();
        rt_addr[i] = ret_q.pop_front();
        rt_data[i][23:16] = ret_q.pop_front();
        rt_data[i][15:8] = ret_q.pop_front();
        rt_data[i][7:0] = ret_q.pop_front();
        check_return(i);
      end else begin
        fail($sformatf("packet %02h %02h did not come back on the ring", pk_hdr[i], pk_addr[i]));
        ret_q.delete();
        rt_hdr[i] = 8'hFF;
        rt_addr[i] = 8'hFF;
        rt_data[i] = 24'hFFFFFF;
      end
    end
    progress_cycle = cycle;
  endtask

  // Check what every station must leave unchanged in a returned packet
  function automatic void check_return(input int i);
    int station;
    bit write;
    station = pk_hdr[i][7:5];
    write = pk_hdr[i][4];
    if ((rt_hdr[i] & 8'hF7) !== (pk_hdr[i] & 8'hF7))
      fail($sformatf("packet %02h %02h returned with header %02h", pk_hdr[i], pk_addr[i], rt_hdr[i]));
    if (rt_addr[i] !== pk_addr[i])
      fail($sformatf("packet %02h %02h returned with address %02h", pk_hdr[i], pk_addr[i], rt_addr[i]));
    if (!write && rt_hdr[i][3] !== 1'b0)
      fail($sformatf("read %02h %02h returned refused", pk_hdr[i], pk_addr[i]));
    if ((station == 5 || station == 6) && rt_hdr[i][3] !== 1'b0)
      fail($sformatf("packet to missing station %0d returned refused", station));
    if ((write || station >= 5) && rt_data[i] !== pk_data[i])
      fail($sformatf("packet %02h %02h data %06h returned as %06h", pk_hdr[i], pk_addr[i], pk_data[i],
                     rt_data[i]));
  endfunction

  // Check a packet cut after three bytes and the read sent after it
  task automatic cut_short(input ring_job_t job, input string note);
    logic [7:0] returned [0:7];
    int waited;
    waited = 0;
    while (ret_q.size() < 8 && waited < RING_RETURN_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    #0.01;
    if (ret_q.size() < 8) begin
      fail($sformatf("%s: %0d of 8 bytes came back", note, ret_q.size()));
      ret_q.delete();
      return;
    end
    for (int b = 0; b < 8; b++)
      returned[b] = ret_q.pop_front();
    if (returned[0] !== job.header || returned[1] !== job.addr || returned[2] !== job.value[23:16])
      fail($sformatf("%s: cut packet came back as %02h %02h %02h", note, returned[0], returned[1], returned[2]));
    if (returned[3] !== {job.header[7:5], 5'b00000} || returned[4] !== job.addr)
      fail($sformatf("%s: read after the cut packet came back as %02h %02h", note, returned[3], returned[4]));
    if (job.header[7:5] == 3'd0 && ({returned[5], returned[6], returned[7]} & job.mask[23:0]) !==
        (job.expected[23:0] & job.mask[23:0]))
      fail($sformatf("%s: register read %02h%02h%02h, expected %06h", note, returned[5], returned[6],
                     returned[7], job.expected[23:0]));
    progress_cycle = cycle;
  endtask

  // Single packets
  task automatic packet(input logic [7:0] header, input logic [7:0] addr, input logic [23:0] value,
                        output logic [7:0] returned_header, output logic [23:0] returned_value);
    pk_hdr[0] = header;
    pk_addr[0] = addr;
    pk_data[0] = header[4] ? value : FILLER;
    ring_burst(1, 0, 1'b1);
    returned_header = rt_hdr[0];
    returned_value = rt_data[0];
  endtask

  // Poll STATUS of one station, or of every partition for station 7, until idle
  task automatic wait_idle(input int station, output logic [23:0] status);
    logic [7:0] header;
    int polls;
    int first;
    int last;
    first = (station == 7) ? 1 : station;
    last = (station == 7) ? 4 : station;
    status = '0;
    if (station > 4 && station != 7)
      return;
    for (int s = first; s <= last; s++) begin
      polls = 0;
      do begin
        packet({3'(s), 5'b00000}, ADDR_STATUS, FILLER, header, status);
        polls++;
      end while (status[0] !== 1'b0 && polls < POLL_LIMIT);
      if (status[0] !== 1'b0)
        fail($sformatf("station %0d crossing still busy after %0d polls", s, polls));
    end
  endtask

  // Write, retrying while refused, then wait for the crossing
  task automatic write_until_taken(input int station, input logic [7:0] addr, input logic [23:0] value);
    logic [7:0] header;
    logic [23:0] status;
    logic [23:0] returned;
    int tries;
    tries = 0;
    do begin
      packet({3'(station), 5'b10000}, addr, value, header, returned);
      tries++;
      wait_idle(station, status);
    end while (header[3] && tries < RETRY_LIMIT);
    if (header[3])
      fail($sformatf("write to station %0d address %02h refused %0d times", station, addr, tries));
  endtask

  // Capture a status or profile entry with FETCH and read it back
  task automatic fetch(input int station, input logic [23:0] request, output logic [23:0] value);
    logic [7:0] header;
    logic [23:0] status;
    write_until_taken(station, ADDR_FETCH, request);
    packet({3'(station), 5'b00000}, ADDR_STATUS, FILLER, header, status);
    if (status[1] !== 1'b1)
      fail($sformatf("station %0d STATUS %06h after FETCH does not show a fresh value", station, status));
    packet({3'(station), 5'b00000}, ADDR_FETCHED, FILLER, header, value);
  endtask

  // Poll partitions until load mode is active
  task automatic wait_load_mode(input int station);
    logic [23:0] value;
    int polls;
    int first;
    int last;
    first = (station == 7) ? 1 : station;
    last = (station == 7) ? 4 : station;
    for (int s = first; s <= last; s++) begin
      polls = 0;
      do begin
        fetch(s, 24'h000000, value);
        polls++;
      end while (value[0] !== 1'b1 && polls < POLL_LIMIT);
      if (value[0] !== 1'b1)
        fail($sformatf("station %0d load mode not active after %0d polls (status %06h)", s, polls, value));
      else
        $display("[clk %0d] station %0d load mode active after %0d polls", cycle, s, polls);
    end
  endtask

  // Pull ring_rst_n low, then send reads from the first ring cycle that may carry a byte
  task automatic ring_reset_and_probe();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    check_ring_silent();
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("[clk %0d] ring_rst_n released, first packet at ring edge %0d", cycle, RING_FIRST_EDGE);
    repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
    pk_hdr[0] = {3'd0, 5'b00000};
    pk_addr[0] = ADDR_ID;
    pk_data[0] = FILLER;
    pk_hdr[1] = {3'd4, 5'b00000};
    pk_addr[1] = ADDR_ID;
    pk_data[1] = FILLER;
    pk_hdr[2] = {3'd0, 5'b00000};
    pk_addr[2] = ADDR_STRENGTH0;
    pk_data[2] = FILLER;
    ring_burst(3, 0, 1'b1);
    if (rt_data[0] !== TOP_ID)
      fail($sformatf("first packet after the ring reset: top ID read %06h", rt_data[0]));
    if (rt_data[1] !== (PLANE_ID | 24'd3))
      fail($sformatf("first packet after the ring reset: station 4 ID read %06h", rt_data[1]));
    if (rt_data[2] !== 24'h000000)
      fail($sformatf("STRENGTH0 read %06h after the ring reset", rt_data[2]));
  endtask

  // Pull rst_n low for the given length, from a falling clk edge
  task automatic main_reset(input int length);
    rst_n = 1'b0;
    check_main_quiet();
    held_valid = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    ready_hold_until = cycle + 100;
    watch_ready = 1'b1;
    expect_offer = !random_valid && in_count > 0;
  endtask

  // Jobs for the ring agent
  function automatic void push(input logic [7:0] op, input logic [7:0] header, input logic [7:0] addr,
                               input logic [23:0] value, input logic [31:0] mask,
                               input logic [31:0] expected, input string note);
    ring_job_t job;
    job.op = op;
    job.header = header;
    job.addr = addr;
    job.value = value;
    job.mask = mask;
    job.expected = expected;
    job.header2 = '0;
    job.addr2 = '0;
    job.value2 = '0;
    job.index = accepted;
    job_q.push_back(job);
    note_q.push_back(note);
    jobs_pushed++;
  endfunction

  function automatic void push_pair(input logic [7:0] header, input logic [7:0] addr,
                                    input logic [23:0] value, input logic [7:0] header2,
                                    input logic [7:0] addr2, input logic [23:0] value2,
                                    input logic [31:0] mask, input logic [31:0] expected,
                                    input string note);
    push(OP_PAIR, header, addr, value, mask, expected, note);
    job_q[job_q.size() - 1].header2 = header2;
    job_q[job_q.size() - 1].addr2 = addr2;
    job_q[job_q.size() - 1].value2 = value2;
  endfunction

  function automatic void push_read(input int station, input logic [7:0] addr, input logic [23:0] mask,
                                    input logic [23:0] expected, input string note);
    push(OP_PACKET, {3'(station), 5'b00000}, addr, FILLER, {8'h00, mask}, {8'h00, expected}, note);
  endfunction

  function automatic void push_write(input int station, input logic [7:0] addr, input logic [23:0] value,
                                     input string note);
    push(OP_PACKET, {3'(station), 5'b10000}, addr, value, 32'h08000000, 32'h00000000, note);
  endfunction

  function automatic void push_fetch(input int station, input logic [23:0] request, input logic [23:0] mask,
                                     input logic [23:0] expected, input string note);
    push(OP_FETCH, {3'(station), 5'b10000}, ADDR_FETCH, request, {8'h00, mask}, {8'h00, expected}, note);
  endfunction

  function automatic void push_taken(input int station, input logic [7:0] addr, input logic [23:0] value);
    push(OP_TAKEN, {3'(station), 5'b10000}, addr, value, '0, '0, "");
  endfunction

  function automatic void push_cfg(input logic [79:0] event_word);
    int kind;
    kind = event_word[47:44];
    case (kind)
      WRITE_PAUSE: push(OP_TAKEN, event_word[39:32], event_word[31:24], event_word[23:0], '0, '0, "");
      WRITE_FLOW: push(OP_FLOW, event_word[39:32], event_word[31:24], event_word[23:0], '0, '0, "");
      RESET_RING: push(OP_RING_RESET, '0, '0, '0, '0, '0, "");
      FETCH_CHECK: push(OP_FETCH, event_word[31:24], ADDR_FETCH, {8'h00, event_word[23:8]},
                        {24'h0, event_word[39:32]}, {24'h0, event_word[7:0]}, "FETCH_CHECK");
      default: fail($sformatf("no ring job for event kind %0d", kind));
    endcase
  endfunction

  function automatic void check_job(input ring_job_t job, input string note, input logic [7:0] header,
                                    input logic [23:0] value);
    if (({header, value} & job.mask) !== (job.expected & job.mask))
      fail($sformatf("%s (quad %0d): station %0d address %02h gave header %02h data %06h, expected %08h under mask %08h",
                     note, job.index, job.header[7:5], job.addr, header, value, job.expected, job.mask));
  endfunction

  // Ring agent: performs ring jobs one at a time
  initial begin
    ring_job_t job;
    string note;
    logic [7:0] header;
    logic [23:0] value;
    logic [23:0] status;
    int station;
    forever begin
      while (job_q.size() == 0)
        @(posedge ring_clk);
      job = job_q[0];
      note = note_q[0];
      station = job.header[7:5];
      case (job.op)
        OP_PACKET: begin
          packet(job.header, job.addr, job.value, header, value);
          check_job(job, note, header, value);
        end
        OP_TAKEN: begin
          if (!job.header[4]) begin
            packet(job.header, job.addr, job.value, header, value);
          end else begin
            write_until_taken(station, job.addr, job.value);
            if (station != 0 && job.addr == ADDR_LOAD && job.value[0])
              wait_load_mode(station);
          end
        end
        OP_FLOW: begin
          packet(job.header, job.addr, job.value, header, value);
          $display("[clk %0d] flowing write to station %0d address %02h data %06h: refused %b", cycle, station,
                   job.addr, job.value, header[3]);
        end
        OP_FETCH: begin
          fetch(station, job.value, value);
          check_job(job, note, 8'h00, value);
          if (note == "FETCH_CHECK")
            $display("[clk %0d] station %0d FETCHED %06h, mask %02h, expected %02h", cycle, station, value,
                     job.mask[7:0], job.expected[7:0]);
        end
        OP_PAIR: begin
          pk_hdr[0] = job.header;
          pk_addr[0] = job.addr;
          pk_data[0] = job.value;
          pk_hdr[1] = job.header2;
          pk_addr[1] = job.addr2;
          pk_data[1] = job.value2;
          ring_burst(2, 2, 1'b1);
          if (rt_hdr[0][3] !== 1'b0)
            fail($sformatf("%s: first write refused", note));
          check_job(job, note, rt_hdr[1], rt_data[1]);
          wait_idle(station, status);
          if (job.header2[7:5] == 3'd7)
            wait_idle(7, status);
        end
        OP_LOAD_WAIT: wait_load_mode(station);
        OP_WAIT_IDLE: wait_idle(station, status);
        OP_RING_RESET: ring_reset_and_probe();
        OP_SEND: begin
          pk_hdr[0] = job.header;
          pk_addr[0] = job.addr;
          pk_data[0] = job.value;
          ring_burst(1, 0, 1'b0);
        end
        OP_MAIN_RESET: begin
          @(negedge clk);
          main_reset(MAIN_RESET_CYCLES);
          repeat (READY_RISE_LIMIT + 4) @(negedge clk);
        end
        OP_PARTIAL: begin
          pk_hdr[0] = job.header;
          pk_addr[0] = job.addr;
          pk_data[0] = job.value;
          pk_hdr[1] = {job.header[7:5], 5'b00000};
          pk_addr[1] = job.addr;
          pk_data[1] = FILLER;
          burst_first_length = 3;
          ring_burst(2, 1, 1'b0);
          cut_short(job, note);
        end
        OP_RESET_COMMIT: begin
          pk_hdr[0] = job.header;
          pk_addr[0] = job.addr;
          pk_data[0] = job.value;
          fork
            ring_burst(1, 0, 1'b1);
            begin
              repeat (5) @(negedge ring_clk);
              @(negedge clk);
              main_reset(MAIN_RESET_CYCLES);
            end
          join
          if (rt_hdr[0][3] !== 1'b0)
            fail($sformatf("%s: the commit was refused", note));
        end
        OP_RESET_FETCH: begin
          pk_hdr[0] = job.header;
          pk_addr[0] = job.addr;
          pk_data[0] = job.value;
          pk_hdr[1] = {job.header[7:5], 5'b00000};
          pk_addr[1] = ADDR_STATUS;
          pk_data[1] = FILLER;
          fork
            begin
              @(negedge clk);
              main_reset(LONG_RESET_CYCLES);
            end
            begin
              repeat (2) @(posedge ring_clk);
              ring_burst(2, 2, 1'b1);
            end
          join
          if (rt_hdr[0][3] !== 1'b0)
            fail($sformatf("%s: the FETCH was refused", note));
          check_job(job, note, rt_hdr[1], rt_data[1]);
        end
        OP_IDS: begin
          for (int s = 0; s <= 4; s++) begin
            pk_hdr[s] = {3'(s), 5'b00000};
            pk_addr[s] = ADDR_ID;
            pk_data[s] = FILLER ^ 24'(s);
          end
          ring_burst(5, 0, 1'b1);
          for (int s = 0; s <= 4; s++)
            if (rt_data[s] !== ((s == 0) ? TOP_ID : (PLANE_ID | 24'(s - 1))))
              fail($sformatf("back-to-back ID read of station %0d returned %06h", s, rt_data[s]));
        end
        default: fail($sformatf("unknown ring job %0d", job.op));
      endcase
      if (note != "" && note != "FETCH_CHECK" && note != last_note) begin
        $display("[clk %0d] ring: %s", cycle, note);
        last_note = note;
      end
      void'(job_q.pop_front());
      void'(note_q.pop_front());
      jobs_done++;
      progress_cycle = cycle;
    end
  end

  // Events of the case
  function automatic bit holds_input(input logic [79:0] event_word);
    int kind;
    kind = event_word[47:44];
    return kind == WRITE_PAUSE || kind == FETCH_CHECK || kind == STOP;
  endfunction

  function automatic int next_hold(input int from);
    for (int e = from; e < cfg_count; e++)
      if (holds_input(cfg_mem[e]))
        return cfg_mem[e][79:48];
    return MAX_IN;
  endfunction

  // Reset in mid-stream and start the case again from quad 0, so that every output after the
  // reset is checked against the whole of out.hex (or out_pre.hex ahead of the case's own reset)
  task automatic restart_case();
    while (accepted < restart_index)
      @(negedge clk);

    // Let the design run dry first, when asked
    if (restart_idle) begin
      $display("[clk %0d] input held at quad %0d until the design is idle", cycle, accepted);
      while (cycle - progress_cycle < LINGER_CYCLES)
        @(negedge clk);
    end

    $display("[clk %0d] main reset of %0d cycles at quad %0d with %0d outputs checked, then the case again from quad 0",
             cycle, restart_cycles, accepted, checking_pre ? pre_outputs : outputs);
    restart_index = -1;
    hold_at = 0;
    withdraw = 1'b1;
    main_reset(restart_cycles);
    rewind_case();
  endtask

  // Clear the case position after a restart
  function automatic void rewind_case();
    accepted = 0;
    outputs = 0;
    pre_outputs = 0;
    checking_pre = pre_count > 0;
    stopped = 1'b0;
    expect_offer = 1'b0;
    ready_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic run_events();
    logic [79:0] event_word;
    int index;
    int kind;
    int ticket;
    for (int e = 0; e < cfg_count; e++) begin
      event_word = cfg_mem[e];
      index = event_word[79:48];
      kind = event_word[47:44];
      if (index > in_count) begin
        fail($sformatf("event %0d at quad %0d is beyond the %0d input quads", e, index, in_count));
        finish_run();
      end
      if (restart_index >= 0 && index > restart_index) begin
        restart_case();
        e = -1;
        continue;
      end
      while (accepted < index)
        @(negedge clk);
      if (accepted != index)
        fail($sformatf("event %0d for quad %0d came late, at quad %0d", e, index, accepted));
      if (kind != WRITE_PAUSE)
        $display("[clk %0d] event %0d: kind %0d at quad %0d (%020h)", cycle, e, kind, index, event_word);
      case (kind)
        WRITE_PAUSE, FETCH_CHECK: begin
          push_cfg(event_word);
          ticket = jobs_pushed;
          while (jobs_done < ticket)
            @(negedge clk);
        end
        WRITE_FLOW, RESET_RING: push_cfg(event_word);
        RESET_MAIN: begin
          if (pre_count > 0 && checking_pre) begin
            checking_pre = 1'b0;
            $display("[clk %0d] main reset at quad %0d, %0d outputs before it matched out_pre.hex", cycle,
                     accepted, pre_outputs);
          end
          main_reset(MAIN_RESET_CYCLES);
        end
        STOP: stopped = 1'b1;
        default: fail($sformatf("event %0d has unknown kind %0d", e, kind));
      endcase
      if (!stopped)
        hold_at = next_hold(e + 1);
      if (restart_idle && restart_index >= 0 && hold_at > restart_index)
        hold_at = restart_index;
      if (e + 1 < cfg_count && cfg_mem[e + 1][79:48] != index)
        $display("[clk %0d] events at quad %0d done, next hold at quad %0d", cycle, index, hold_at);
    end
  endtask

  // Read the case files
  task automatic load_case();
    for (int i = 0; i < 4; i++)
      len_mem[i] = '0;
    $readmemh({case_dir, "/len.hex"}, len_mem);
    in_count = len_mem[0];
    out_count = len_mem[1];
    cfg_count = len_mem[2];
    pre_count = len_mem[3];
    if (in_count <= 0 || in_count > MAX_IN || out_count <= 0 || out_count > MAX_OUT || cfg_count <= 0 ||
        cfg_count > MAX_CFG || pre_count < 0 || pre_count > MAX_OUT) begin
      fail($sformatf("case %s: bad or missing len.hex (%0d, %0d, %0d, %0d)", case_dir, in_count, out_count,
                     cfg_count, pre_count));
      finish_run();
    end
    $readmemh({case_dir, "/in.hex"}, in_mem, 0, in_count - 1);
    $readmemh({case_dir, "/out.hex"}, out_mem, 0, out_count - 1);
    $readmemh({case_dir, "/cfg.hex"}, cfg_mem, 0, cfg_count - 1);
    if (pre_count > 0)
      $readmemh({case_dir, "/out_pre.hex"}, pre_mem, 0, pre_count - 1);
    for (int e = 0; e < cfg_count; e++) begin
      if (e > 0 && cfg_mem[e][79:48] < cfg_mem[e - 1][79:48])
        fail($sformatf("cfg.hex event %0d is out of order", e));
      if (cfg_mem[e][47:44] == RESET_MAIN && reset_index < 0)
        reset_index = cfg_mem[e][79:48];
    end
    for (int s = 1; s <= 4; s++)
      for (int a = 0; a < 64; a++)
        profile_known[s][a] = 1'b0;
    for (int e = 0; e < cfg_count; e++) begin
      if (cfg_mem[e][47:44] == WRITE_PAUSE && cfg_mem[e][36] && cfg_mem[e][31:30] == 2'b01) begin
        for (int s = 1; s <= 4; s++) begin
          if (cfg_mem[e][39:37] == 3'(s) || cfg_mem[e][39:37] == 3'd7) begin
            profile_shadow[s][cfg_mem[e][29:24]] = cfg_mem[e][20:0];
            profile_known[s][cfg_mem[e][29:24]] = 1'b1;
          end
        end
      end
    end
    if (reset_index >= 0 && pre_count == 0)
      fail("case has a main reset but no out_pre.hex");
    checking_pre = pre_count > 0;
    $display("case %s: %0d input quads, %0d output quads, %0d events, %0d before-reset quads", case_dir,
             in_count, out_count, cfg_count, pre_count);
    if (reset_index >= 0)
      $display("main reset at quad %0d, stripe start there %b", reset_index, in_mem[reset_index][69]);
  endtask

  // Read profile entries back while tiles stream, against the values the case loaded
  initial begin
    logic [31:0] state;
    int station;
    int entry;
    state = 32'h1234567;
    wait (probe_profile);
    forever begin
      repeat (40) @(posedge ring_clk);
      state = next_random(state ^ 32'(seed));
      station = 1 + int'(state[1:0]);
      entry = int'(state[13:8]);
      if (!stopped && job_q.size() == 0 && accepted >= 512 && accepted + 512 < in_count && hold_at > accepted &&
          profile_known[station][entry]) begin
        push_fetch(station, 24'h000040 | 24'(entry), 24'h1FFFFF, {3'b000, profile_shadow[station][entry]},
                   "profile entry read while tiles stream");
        probes++;
      end
    end
  end

  // Case runs
  task automatic run_case();
    longint window;
    int rate;
    load_case();
    if (also("search_junk"))
      search_junk();
    hold_at = next_hold(0);
    run_events();
    $display("[clk %0d] all %0d events done", cycle, cfg_count);
    while (!stopped && accepted < in_count)
      @(negedge clk);
    $display("[clk %0d] input done, %0d quads accepted", cycle, accepted);
    while ((outputs < out_count || jobs_done < jobs_pushed) && cycle - progress_cycle < DRAIN_LIMIT)
      @(negedge clk);
    if (outputs < out_count) begin
      fail($sformatf("only %0d of %0d outputs, none for %0d cycles after the input ended", outputs, out_count,
                     DRAIN_LIMIT));
      finish_run();
    end
    $display("[clk %0d] all %0d outputs checked, waiting for stray outputs", cycle, outputs);
    repeat (LINGER_CYCLES) @(negedge clk);
    if (outputs != out_count)
      fail($sformatf("%0d outputs, expected %0d", outputs, out_count));
    if (measure_rate) begin
      window = last_accept_cycle - first_accept_cycle + 1;
      rate = int'((longint'(accepted) * 1000) / window);
      $display("accepted %0d quads in %0d cycles, in_ready low in %0d of them", accepted, window,
               ready_low_cycles);
      $display("FIGURE quads_per_kcycle %0d", rate);
      if (rate != 1000)
        fail($sformatf("throughput %0d quads per 1000 cycles, expected 1000", rate));
    end
    if (probe_profile)
      $display("%0d profile entries read while tiles streamed", probes);
    $display("input: first quad at clk %0d, last at clk %0d, in_valid low in %0d cycles; output held in %0d cycles",
             first_accept_cycle, last_accept_cycle, valid_low_cycles, output_held_cycles);
    if (also_list.size() > 0)
      $display("added checks:%s; out_ready held low by them in %0d cycles, %0d drain restarts", also_text(),
               held_cycles, ready_holds);
    $display("FIGURE cycles %0d", cycle);
    if (also("commit_timing"))
      commit_timing();
    if (also("fullscale_patterns"))
      fullscale_patterns();
  endtask

  // Register map and refusal steps
  function automatic void build_ring_steps();
    logic [23:0] strengths [0:3];
    logic [7:0] top_undefined [0:7];
    logic [7:0] plane_undefined [0:7];
    logic [23:0] entry;
    top_undefined = '{8'h06, 8'h07, 8'h0C, 8'h10, 8'h3F, 8'h40, 8'h80, 8'hFF};
    plane_undefined = '{8'h01, 8'h02, 8'h04, 8'h05, 8'h0C, 8'h20, 8'h3F, 8'h80};
    strengths = '{24'h001234, 24'h00ABCD, 24'h0000FF, 24'h00F00F};

    // Identifiers and reset values
    push_read(0, ADDR_ID, 24'hFFFFFF, TOP_ID, "top ID");
    for (int s = 1; s <= 4; s++)
      push_read(s, ADDR_ID, 24'hFFFFFF, PLANE_ID | 24'(s - 1), "partition ID");
    for (int r = 0; r < 4; r++)
      push_read(0, ADDR_STRENGTH0 + 8'(r), 24'hFFFFFF, 24'h0, "STRENGTH reset value");
    push_read(0, ADDR_CONTROL, 24'hFFFFFF, 24'h1, "CONTROL reset value");
    push_read(0, ADDR_STATUS, 24'hFFFFFF, 24'h0, "top STATUS reset value");
    push_read(0, ADDR_FETCHED, 24'hFFFFFF, 24'h0, "top FETCHED reset value");
    for (int s = 1; s <= 4; s++) begin
      push_read(s, ADDR_STATUS, 24'hFFFFFF, 24'h0, "partition STATUS reset value");
      push_read(s, ADDR_FETCHED, 24'hFFFFFF, 24'h0, "partition FETCHED reset value");
    end
    push(OP_IDS, '0, '0, '0, '0, '0, "back-to-back reads of every station");

    // Undefined addresses and missing stations
    foreach (top_undefined[i])
      push_read(0, top_undefined[i], 24'hFFFFFF, 24'h0, "top undefined address");
    for (int s = 1; s <= 4; s++)
      foreach (plane_undefined[i])
        push_read(s, plane_undefined[i], 24'hFFFFFF, 24'h0, "partition undefined address");
    for (int s = 5; s <= 7; s++) begin
      push_read(s, ADDR_ID, 24'h0, 24'h0, "read of a missing station or station 7");
      push(OP_PACKET, {3'(s), 5'b00101}, ADDR_STATUS, 24'h123456, '0, '0, "read with nonzero low header bits");
    end
    for (int s = 5; s <= 6; s++) begin
      push_write(s, ADDR_FETCH, 24'h000001, "write to a missing station");
      push_write(s, ADDR_STRENGTH0, 24'h00BEEF, "write to a missing station");
    end
    push_read(0, ADDR_STRENGTH0, 24'hFFFFFF, 24'h0, "STRENGTH0 after writes to missing stations");
    push_read(0, ADDR_STATUS, 24'hFFFFFF, 24'h0, "top STATUS after writes to missing stations");

    // Top register writes and read-back
    for (int r = 0; r < 4; r++)
      push_write(0, ADDR_STRENGTH0 + 8'(r), strengths[r], "STRENGTH write while idle");
    push_write(0, ADDR_CONTROL, 24'h000000, "CONTROL write while idle");
    push_write(0, 8'h06, 24'h00FFFF, "write to an undefined address");
    push_write(0, ADDR_ID, 24'h000000, "write to ID");
    push_write(0, ADDR_STATUS, 24'h000003, "write to STATUS");
    for (int r = 0; r < 4; r++)
      push_read(0, ADDR_STRENGTH0 + 8'(r), 24'hFFFFFF, strengths[r], "STRENGTH read-back");
    push_read(0, ADDR_CONTROL, 24'hFFFFFF, 24'h0, "CONTROL read-back");
    push_read(0, ADDR_ID, 24'hFFFFFF, TOP_ID, "top ID after a write");
    push_read(0, 8'h06, 24'hFFFFFF, 24'h0, "undefined address after a write");
    push_read(0, ADDR_STATUS, 24'hFFFFFF, 24'h0, "top STATUS after a write");
    push_fetch(0, 24'h000000, 24'hFFFFFF, 24'h00000C, "top status before a commit (searching, enable)");

    // Commit and refusal while its crossing is busy
    push_pair({3'd0, 5'b10000}, ADDR_COMMIT, 24'h0, {3'd0, 5'b10000}, ADDR_STRENGTH0 + 8'd1, 24'h005555,
              32'h08000000, 32'h08000000, "STRENGTH1 write during a commit's crossing is refused");
    push_pair({3'd0, 5'b10000}, ADDR_COMMIT, 24'h0, {3'd0, 5'b10000}, ADDR_COMMIT, 24'h0,
              32'h08000000, 32'h08000000, "second COMMIT during a commit's crossing is refused");
    push_pair({3'd0, 5'b10000}, ADDR_COMMIT, 24'h0, {3'd0, 5'b00000}, ADDR_STATUS, FILLER,
              32'h08000001, 32'h00000001, "top STATUS during a commit's crossing shows busy");
    push_read(0, ADDR_STRENGTH0 + 8'd1, 24'hFFFFFF, strengths[1], "STRENGTH1 after a refused write");
    push_fetch(0, 24'h000000, 24'hFFFFFF, 24'h00000A, "top status after committing enable 0 (searching, stopped)");
    push_read(0, ADDR_STATUS, 24'h000002, 24'h000000, "top STATUS fresh bit cleared by reading FETCHED");
    push_write(0, ADDR_CONTROL, 24'h000001, "CONTROL write after the crossing ended");
    push_taken(0, ADDR_COMMIT, 24'h0);
    push_fetch(0, 24'h000001, 24'hFFFFFF, 24'h00000C, "top status after committing enable 1");

    // Partition status, sticky refusal and clearing
    for (int s = 1; s <= 4; s++) begin
      push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000000, "partition status after reset");
      push_read(s, ADDR_STATUS, 24'h000002, 24'h000000, "partition STATUS fresh bit cleared by reading FETCHED");
      push_write(s, ADDR_PROFILE + 8'(s), 24'h0ABCDE, "PROFILE write outside load mode");
      push(OP_WAIT_IDLE, {3'(s), 5'b00000}, '0, '0, '0, '0, "");
      push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000004, "sticky bit after a PROFILE write outside load mode");
      push_fetch(s, 24'h000001, 24'hFFFFFF, 24'h000004, "clearing FETCH captures the sticky bit first");
      push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000000, "sticky bit cleared");
      push_read(0, ADDR_STRENGTH0, 24'hFFFFFF, strengths[0], "STRENGTH0 after partition traffic");
    end
    for (int s = 1; s <= 4; s++) begin
      push_pair({3'(s), 5'b10000}, ADDR_FETCH, 24'h0, {3'(s), 5'b10000}, ADDR_LOAD, 24'h000001,
                32'h08000000, 32'h08000000, "LOAD write during a FETCH crossing is refused");
      push_pair({3'(s), 5'b10000}, ADDR_PROFILE, 24'h0, {3'(s), 5'b00000}, ADDR_STATUS, FILLER,
                32'h08000001, 32'h00000001, "partition STATUS during a crossing shows busy");
      push_pair({3'(s), 5'b10000}, ADDR_FETCH, 24'h0, {3'd7, 5'b10000}, ADDR_FETCH, 24'h000001,
                32'h08000000, 32'h08000000, "broadcast write during one partition's crossing is refused");
      push_fetch(s, 24'h000001, 24'hFFFFFF, 24'h000004, "no load mode from a refused LOAD write");
    end

    // Fresh bit: set by a FETCH answer, cleared when FETCHED is read
    for (int s = 0; s <= 4; s++) begin
      push_taken(s, ADDR_FETCH, 24'h000000);
      push_read(s, ADDR_STATUS, 24'hFFFFFF, 24'h000002, "STATUS after a FETCH answer shows a fresh value");
      push_read(s, ADDR_FETCHED, 24'h000000, 24'h000000, "");
      push_read(s, ADDR_STATUS, 24'hFFFFFF, 24'h000000, "STATUS after FETCHED is read");
    end

    // Broadcast LOAD, profile writes and profile FETCH
    push_taken(7, ADDR_LOAD, 24'h000001);
    push(OP_LOAD_WAIT, {3'd7, 5'b00000}, '0, '0, '0, '0, "");
    push_taken(7, ADDR_FETCH, 24'h000000);
    for (int s = 1; s <= 4; s++)
      push_read(s, ADDR_FETCHED, 24'hFFFFFF, 24'h000001, "status from a broadcast FETCH");
    for (int s = 1; s <= 4; s++) begin
      push_taken(s, ADDR_PROFILE + 8'd5, 24'h1F0F00 ^ 24'(s * 24'h111));
      push_taken(s, ADDR_PROFILE + 8'(7 * s), 24'h000001 << (4 * s));
    end
    push_taken(7, ADDR_PROFILE + 8'd63, 24'h1ABCDE);
    push_taken(7, ADDR_PROFILE + 8'd0, 24'h0FFFFF);
    for (int s = 1; s <= 4; s++) begin
      entry = 24'h1F0F00 ^ 24'(s * 24'h111);
      push_fetch(s, 24'h000045, 24'hFFFFFF, entry, "profile entry 5 read back");
      push_fetch(s, 24'h000040 | 24'(7 * s), 24'hFFFFFF, 24'h000001 << (4 * s), "profile entry 7s read back");
      push_fetch(s, 24'h00007F, 24'hFFFFFF, 24'h1ABCDE, "profile entry 63 after a broadcast write");
      push_fetch(s, 24'h000040, 24'hFFFFFF, 24'h0FFFFF, "profile entry 0 after a broadcast write");
      push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000001, "load mode status after applied writes");
    end
    push_taken(7, ADDR_LOAD, 24'h000000);
    for (int s = 1; s <= 4; s++)
      push_fetch(s, 24'h000000, 24'hFFFFFF, 24'h000000, "load mode left");

    // A gap inside a packet ends it
    push(OP_PARTIAL, {3'd0, 5'b10000}, ADDR_STRENGTH0 + 8'd3, 24'h00EEEE, 32'h00FFFFFF, {8'h00, strengths[3]},
         "a gap inside a write packet ends it");
    push(OP_PARTIAL, {3'd2, 5'b10000}, ADDR_LOAD, 24'h000001, 32'h00FFFFFF, 32'h00000000,
         "a gap inside a LOAD packet ends it");
    push_fetch(2, 24'h000000, 24'hFFFFFF, 24'h000000, "no load mode from a cut LOAD packet");

    // Main reset keeps the ring registers and the profile
    push_taken(2, ADDR_LOAD, 24'h000001);
    push(OP_LOAD_WAIT, {3'd2, 5'b00000}, '0, '0, '0, '0, "");
    push_write(0, ADDR_CONTROL, 24'h000000, "CONTROL write before a main reset");
    push_taken(0, ADDR_COMMIT, 24'h0);
    push(OP_MAIN_RESET, '0, '0, '0, '0, '0, "main reset");
    for (int r = 0; r < 4; r++)
      push_read(0, ADDR_STRENGTH0 + 8'(r), 24'hFFFFFF, strengths[r], "STRENGTH kept through a main reset");
    push_read(0, ADDR_CONTROL, 24'hFFFFFF, 24'h0, "CONTROL kept through a main reset");
    push_fetch(0, 24'h000000, 24'hFFFFFF, 24'h00000C, "top status after a main reset (searching, enable 1)");
    push_fetch(2, 24'h000000, 24'hFFFFFF, 24'h000000, "load mode off after a main reset");
    push_fetch(3, 24'h000045, 24'hFFFFFF, 24'h1F0F00 ^ 24'(3 * 24'h111), "profile kept through a main reset");

    // FETCH during a long main reset: it starts, clears the fresh bit and is answered after the reset
    for (int s = 0; s <= 4; s++) begin
      push_taken(s, ADDR_FETCH, 24'h000000);
      push(OP_RESET_FETCH, {3'(s), 5'b10000}, ADDR_FETCH, 24'h0, 32'h08FFFFFF, 32'h00000001,
           "STATUS shows busy and no fresh value while a FETCH waits for the end of a main reset");
      push(OP_WAIT_IDLE, {3'(s), 5'b00000}, '0, '0, '0, '0, "");
      push_read(s, ADDR_STATUS, 24'hFFFFFF, 24'h000002, "FETCH answered after the main reset");
      push_read(s, ADDR_FETCHED, 24'hFFFFFF, (s == 0) ? 24'h00000C : 24'h000000, "status fetched after the main reset");
    end

    // Main reset during a commit's crossing: the commit lands after the reset
    push(OP_RESET_COMMIT, {3'd0, 5'b10000}, ADDR_COMMIT, 24'h0, '0, '0, "main reset during a commit's crossing");
    push(OP_WAIT_IDLE, {3'd0, 5'b00000}, '0, '0, '0, '0, "");
    push_fetch(0, 24'h000000, 24'hFFFFFF, 24'h00000A, "commit lands after a main reset (enable 0)");
    push_write(0, ADDR_CONTROL, 24'h000001, "CONTROL write");
    push_taken(0, ADDR_COMMIT, 24'h0);
    push_fetch(0, 24'h000001, 24'hFFFFFF, 24'h00000C, "enable 1 committed");
    push_write(0, ADDR_CONTROL, 24'h000000, "CONTROL write");

    // Ring reset with bytes in flight during a crossing
    push_write(0, ADDR_STRENGTH0 + 8'd2, 24'h007777, "STRENGTH2 write before a ring reset");
    push_write(0, ADDR_CONTROL, 24'h000000, "CONTROL write before a ring reset");
    push(OP_SEND, {3'd0, 5'b10000}, ADDR_COMMIT, 24'h0, '0, '0, "");
    push(OP_RING_RESET, '0, '0, '0, '0, '0, "ring reset during a commit's crossing");
    push_read(0, ADDR_STRENGTH0 + 8'd2, 24'hFFFFFF, 24'h0, "STRENGTH2 after a ring reset");
    push_read(0, ADDR_CONTROL, 24'hFFFFFF, 24'h1, "CONTROL after a ring reset");
    push_read(0, ADDR_STATUS, 24'h000002, 24'h000000, "top STATUS fresh bit cleared by a ring reset");
    push_write(0, ADDR_STRENGTH0, 24'h000321, "write after a ring reset");
    push_write(0, ADDR_COMMIT, 24'h0, "first commit after a ring reset is taken");
    push(OP_WAIT_IDLE, {3'd0, 5'b00000}, '0, '0, '0, '0, "");
    push_fetch(0, 24'h000000, 24'h000004, 24'h000004, "enable 1 committed after a ring reset");
    push_write(0, ADDR_CONTROL, 24'h000000, "CONTROL write");
    push_taken(0, ADDR_COMMIT, 24'h0);
    push_fetch(0, 24'h000000, 24'h000004, 24'h000000, "enable 0 committed");
    push(OP_RING_RESET, '0, '0, '0, '0, '0, "second ring reset");
    push_fetch(0, 24'h000000, 24'h000004, 24'h000000, "a ring reset keeps the active enable");
    push_read(0, ADDR_CONTROL, 24'hFFFFFF, 24'h1, "CONTROL after the second ring reset");
    push_fetch(4, 24'h000045, 24'hFFFFFF, 24'h1F0F00 ^ 24'(4 * 24'h111), "profile kept through a ring reset");
  endfunction

  task automatic run_ring();
    build_ring_steps();
    $display("[clk %0d] %0d ring steps queued", cycle, jobs_pushed);
    while (jobs_done < jobs_pushed)
      @(negedge clk);
    repeat (20) @(negedge clk);
    if (outputs != 0)
      fail($sformatf("%0d outputs without input", outputs));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Ring stream from a case: one line a ring cycle, with ring_rst_n, the byte
  // sent and the byte expected on ring_out at the same edge
  function automatic string ring_step_text(input logic [39:0] word);
    case (word[35:32])
      4'd0: return "commit enable 0 and read the status of every station";
      4'd1: return $sformatf("ring reset of %0d cycles with the ring idle, first packet on the third edge",
                             word[27:24]);
      default: return $sformatf("ring reset of %0d cycles ending before byte %0d of back-to-back packets",
                                word[27:24], word[31:28]);
    endcase
  endfunction

  function automatic string ring_byte_text(input logic valid, input logic [7:0] data);
    return valid ? $sformatf(" %02h", data) : " --";
  endfunction

  task automatic run_ringmid();
    logic [39:0] word;
    int count;
    int checked;
    int wrong;
    int step_wrong;
    int reported;
    int resets;
    int sent_at;
    bit packet_wrong;
    string sent;
    string back;
    string expected;
    for (int i = 0; i < 4; i++)
      len_mem[i] = '0;
    $readmemh({case_dir, "/len.hex"}, len_mem);
    count = len_mem[0];
    if (count <= 0 || count > MAX_RING) begin
      fail($sformatf("case %s: bad or missing len.hex (%0d ring cycles)", case_dir, count));
      finish_run();
    end
    $readmemh({case_dir, "/ring.hex"}, ring_mem, 0, count - 1);
    $display("case %s: %0d ring cycles", case_dir, count);

    ring_stream = 1'b1;
    checked = 0;
    wrong = 0;
    step_wrong = 0;
    reported = 0;
    resets = 0;
    sent_at = -1;
    for (int i = 0; i < count; i++) begin
      word = ring_mem[i];
      if (i == 0 || word[39:36] != ring_mem[i - 1][39:36]) begin
        $display("[ring %0d] step %0d: %s", ring_cycle, word[39:36], ring_step_text(word));
        step_wrong = 0;
        reported = 0;
      end

      // Drive the cycle, then compare ring_out as the next rising edge will take it
      @(negedge ring_clk);
      if (ring_rst_n && !word[22])
        resets++;
      ring_rst_n = word[22];
      ring_in_valid = word[21];
      ring_in_data = word[21] ? word[15:8] : junk_state[15:8];
      #0.05;
      checked++;
      if (ring_out_valid !== word[20] || (word[20] && ring_out_data !== word[7:0])) begin
        wrong++;
        step_wrong++;
        packet_wrong = 1'b1;
        if (sent_at < 0 && reported < RING_REPORTS) begin
          reported++;
          $display("ringmid step %0d, case cycle %0d: ring_out%s, expected%s, sent 5 cycles before%s",
                         word[39:36], i, ring_byte_text(ring_out_valid, ring_out_data),
                         ring_byte_text(word[20], word[7:0]),
                   (i >= RING_DELAY) ? ring_byte_text(ring_mem[i - RING_DELAY][21], ring_mem[i - RING_DELAY][15:8]) : " --");
        end
      end

      // Report a returned packet as a whole
      if (i >= RING_DELAY && ring_mem[i - RING_DELAY][23]) begin
        sent_at = i - RING_DELAY;
        packet_wrong = ring_out_valid !== word[20] || (word[20] && ring_out_data !== word[7:0]);
        sent = "";
        back = "";
        expected = "";
      end
      if (sent_at >= 0) begin
        sent = {sent, ring_byte_text(ring_mem[i - RING_DELAY][21], ring_mem[i - RING_DELAY][15:8])};
        back = {back, ring_byte_text(ring_out_valid, ring_out_data)};
        expected = {expected, ring_byte_text(word[20], word[7:0])};
        if (i - sent_at == RING_DELAY + 4) begin
          if (packet_wrong && reported < RING_REPORTS) begin
            reported++;
            $display("ringmid step %0d: packet%s sent at case cycle %0d came back as%s, expected%s",
                     word[39:36], sent, sent_at, back, expected);
          end
          sent_at = -1;
        end
      end

      if (i + 1 == count || ring_mem[i + 1][39:36] != word[39:36]) begin
        $display("[ring %0d] step %0d done: %0d ring_out cycles wrong", ring_cycle, word[39:36], step_wrong);
        if (step_wrong > 0)
          fail($sformatf("ringmid step %0d: %0d ring_out cycles wrong", word[39:36], step_wrong));
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
    repeat (RING_DELAY + 2) @(negedge ring_clk);
    ring_stream = 1'b0;
    $display("ringmid: %0d ring resets, %0d ring_out cycles checked, %0d wrong", resets, checked, wrong);
    if (outputs != 0)
      fail($sformatf("%0d outputs without input", outputs));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Run selection and reset
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_low = $floor(period_ns * 500.0) / 1000.0;
    clk_high = period_ns - clk_low;
    ring_phase = 1.313 + 0.271 * (seed % 7);
    valid_state = 32'h9E3779B9 ^ 32'(seed);
    ready_state = 32'h7F4A7C15 ^ (32'(seed) << 8);
    junk_state = 32'h2545F491 ^ 32'(seed);
    random_valid = test_name == "stalls" || test_name == "reset_ring";
    random_ready = test_name == "stalls" || test_name == "reset_ring";
    reset_window = test_name == "reset_main";
    measure_rate = test_name == "workload";
    probe_profile = test_name == "stalls";
    if (test_name == "stalls")
      restart_index = 6000 + int'((32'(seed) * 32'd7919) % 32'd4096);
    if (test_name == "reset_main") begin
      restart_index = SHORT_RESET_QUAD;
      restart_cycles = SHORT_RESET_CYCLES;
    end
    if (test_name == "zeroprof") begin
      restart_index = IDLE_RESET_QUAD;
      restart_idle = 1'b1;
    end
    case_dir = {"tests/cases/", test_name};
    $display("sdn_tb: test %s, seed %0d, clk %.3f ns, ring_clk %.1f ns, phase %.3f ns", test_name, seed,
             period_ns, 2.0 * RING_HALF, ring_phase);

    // Assert both resets, then release the main one first
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    check_main_quiet();
    check_ring_silent();
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    watch_ready = 1'b1;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
    $display("[clk %0d] resets released", cycle);

    if (test_name == "ring")
      run_ring();
    else if (test_name == "ringmid")
      run_ringmid();
    else if (test_name == "workload" || test_name == "stalls" || test_name == "reset_main" ||
             test_name == "reset_ring" || test_name == "profile" || test_name == "commit" ||
             test_name == "markers" || test_name == "fullscale" || test_name == "zeroprof" ||
             test_name == "flush")
      run_case();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

  // Overall time limit
  initial begin
    #(2000000.0);
    fail("time limit of 2 ms reached");
    finish_run();
  end

endmodule
