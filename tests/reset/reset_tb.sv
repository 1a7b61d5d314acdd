// Four-state reset testbench

module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_QUADS = 1 << 16;

  // Clocks
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  initial begin
    #1.7;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // Design, with every input defined except idle data
  logic        rst_n         = 1'b1;
  logic        ring_rst_n    = 1'b1;
  logic        in_valid      = 1'b0;
  logic        in_ready;
  logic [69:0] in_data       = 'x;
  logic        out_valid;
  logic        out_ready     = 1'b1;
  logic [63:0] out_data;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 'x;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // Control signals of the clk domain, by name
  localparam int MAIN_SIGNALS = 30;
  localparam int RING_SIGNALS = 5;

  string      main_name [MAIN_SIGNALS] = '{
    "in_ready", "out_valid",
    "u_plane_nw.in_credit", "u_plane_ne.in_credit", "u_plane_sw.in_credit", "u_plane_se.in_credit",
    "u_plane_nw.out_valid", "u_plane_ne.out_valid", "u_plane_sw.out_valid", "u_plane_se.out_valid",
    "u_plane_nw.in_valid", "u_plane_ne.in_valid", "u_plane_sw.in_valid", "u_plane_se.in_valid",
    "u_plane_nw.scale_valid", "u_plane_ne.scale_valid", "u_plane_sw.scale_valid", "u_plane_se.scale_valid",
    "u_plane_nw.out_credit", "u_plane_ne.out_credit", "u_plane_sw.out_credit", "u_plane_se.out_credit",
    "u_frame.credit[0]", "u_frame.credit[1]", "u_frame.credit[2]", "u_frame.credit[3]",
    "u_plane_nw.u_drain.credits", "u_plane_ne.u_drain.credits", "u_plane_sw.u_drain.credits",
    "u_plane_se.u_drain.credits"
  };
  logic [4:0] main_value [MAIN_SIGNALS];

  assign main_value[0]  = {4'd0, in_ready};
  assign main_value[1]  = {4'd0, out_valid};
  assign main_value[2]  = {4'd0, dut.u_plane_nw.in_credit};
  assign main_value[3]  = {4'd0, dut.u_plane_ne.in_credit};
  assign main_value[4]  = {4'd0, dut.u_plane_sw.in_credit};
  assign main_value[5]  = {4'd0, dut.u_plane_se.in_credit};
  assign main_value[6]  = {4'd0, dut.u_plane_nw.out_valid};
  assign main_value[7]  = {4'd0, dut.u_plane_ne.out_valid};
  assign main_value[8]  = {4'd0, dut.u_plane_sw.out_valid};
  assign main_value[9]  = {4'd0, dut.u_plane_se.out_valid};
  assign main_value[10] = {4'd0, dut.u_plane_nw.in_valid};
  assign main_value[11] = {4'd0, dut.u_plane_ne.in_valid};
  assign main_value[12] = {4'd0, dut.u_plane_sw.in_valid};
  assign main_value[13] = {4'd0, dut.u_plane_se.in_valid};
  assign main_value[14] = {4'd0, dut.u_plane_nw.scale_valid};
  assign main_value[15] = {4'd0, dut.u_plane_ne.scale_valid};
  assign main_value[16] = {4'd0, dut.u_plane_sw.scale_valid};
  assign main_value[17] = {4'd0, dut.u_plane_se.scale_valid};
  assign main_value[18] = {4'd0, dut.u_plane_nw.out_credit};
  assign main_value[19] = {4'd0, dut.u_plane_ne.out_credit};
  assign main_value[20] = {4'd0, dut.u_plane_sw.out_credit};
  assign main_value[21] = {4'd0, dut.u_plane_se.out_credit};
  assign main_value[22] = dut.u_frame.credit[0];
  assign main_value[23] = dut.u_frame.credit[1];
  assign main_value[24] = dut.u_frame.credit[2];
  assign main_value[25] = dut.u_frame.credit[3];
  assign main_value[26] = dut.u_plane_nw.u_drain.credits;
  assign main_value[27] = dut.u_plane_ne.u_drain.credits;
  assign main_value[28] = dut.u_plane_sw.u_drain.credits;
  assign main_value[29] = dut.u_plane_se.u_drain.credits;

  // Control signals of the ring domain
  string      ring_name [RING_SIGNALS] = '{
    "ring_out_valid", "u_plane_nw.ring_out_valid", "u_plane_ne.ring_out_valid", "u_plane_sw.ring_out_valid",
    "u_plane_se.ring_out_valid"
  };
  logic       ring_value [RING_SIGNALS];

  assign ring_value[0] = ring_out_valid;
  assign ring_value[1] = dut.u_plane_nw.ring_out_valid;
  assign ring_value[2] = dut.u_plane_ne.ring_out_valid;
  assign ring_value[3] = dut.u_plane_sw.ring_out_valid;
  assign ring_value[4] = dut.u_plane_se.ring_out_valid;

  // State of the check
  longint cycle      = 0;
  longint ring_cycle = 0;
  int     errors     = 0;
  int     unknown_edges [MAIN_SIGNALS];
  int     ring_unknown_edges [RING_SIGNALS];
  bit     main_checked = 1'b0;
  bit     ring_checked = 1'b0;
  int     out_seen     = 0;
  int     accepted     = 0;
  int     ring_bytes   = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR [clk %0d, ring %0d] %s", cycle, ring_cycle, text);
    end
  endtask

  // Check every clk-domain control at every edge once the first reset has acted
  always @(posedge clk) begin
    cycle++;
    if (main_checked) begin
      for (int i = 0; i < MAIN_SIGNALS; i++) begin
        if ($isunknown(main_value[i])) begin
          if (unknown_edges[i] == 0) begin
            fail($sformatf("%s is %b", main_name[i], main_value[i]));
          end
          unknown_edges[i]++;
        end
      end
    end
    if (rst_n === 1'b0 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b and out_valid %b while rst_n is low", in_ready, out_valid));
    end
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      accepted++;
    end
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      out_seen++;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_checked) begin
      for (int i = 0; i < RING_SIGNALS; i++) begin
        if ($isunknown(ring_value[i])) begin
          if (ring_unknown_edges[i] == 0) begin
            fail($sformatf("%s is %b", ring_name[i], ring_value[i]));
          end
          ring_unknown_edges[i]++;
        end
      end
    end
    if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid %b while ring_rst_n is low", ring_out_valid));
    end
    if (ring_out_valid === 1'b1) begin
      ring_bytes++;
    end
  end

  // Input quads from a case, and random output stalls
  string       case_dir;
  logic [71:0] quads [MAX_QUADS];
  logic [31:0] lengths [4];
  int          quad_count;
  int          next_quad = 0;
  bit          streaming = 1'b0;

  always @(negedge clk) begin
    if (streaming && next_quad < quad_count) begin
      in_valid = 1'b1;
      in_data  = quads[next_quad][69:0];
    end else begin
      in_valid = 1'b0;
      in_data  = 'x;
    end
    out_ready = ($urandom_range(0, 3) != 0);
  end

  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      next_quad <= next_quad + 1;
    end
  end

  // Send ring packets, five bytes each, with no gap
  task automatic ring_packets(input int count);
    for (int packet = 0; packet < count; packet++) begin
      logic [7:0] bytes [5];

      bytes = '{{3'(packet % 5), 5'b00000}, 8'h00, 8'h00, 8'h00, 8'h00};
      foreach (bytes[b]) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = bytes[b];
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  // Prove that the run starts from unknown state
  task automatic check_unknown_start();
    logic [20:0] profile_word;

    profile_word = dut.u_plane_nw.u_control.u_profile.u_macro.memory[0];
    if (!$isunknown(dut.u_frame.credit[0]) || !$isunknown(dut.u_plane_se.u_drain.credits)) begin
      $display("ERROR credit counters start at %b and %b, so this is not a four-state run from X",
               dut.u_frame.credit[0], dut.u_plane_se.u_drain.credits);
      $fatal(1, "RESET FAIL: not started from unknown state");
    end
    if (!$isunknown(profile_word)) begin
      $display("ERROR profile word 0 starts at %h", profile_word);
      $fatal(1, "RESET FAIL: SRAM model does not start unknown");
    end
    $display("clk %0d: registers and SRAM words start unknown", cycle);
  endtask

  task automatic main_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    $display("clk %0d: rst_n low for %0d cycles", cycle, cycles);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    $display("clk %0d: rst_n released", cycle);
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $display("ring %0d: ring_rst_n low for %0d ring cycles", ring_cycle, cycles);
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("ring %0d: ring_rst_n released", ring_cycle);
  endtask

  // Sequence
  initial begin
    unknown_edges      = '{default: 0};
    ring_unknown_edges = '{default: 0};
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "RESET FAIL: no +case=DIR given");
    end
    lengths = '{default: 32'hffffffff};
    $readmemh({case_dir, "/len.hex"}, lengths);
    quad_count = int'(lengths[0]);
    if (lengths[0] === 32'hffffffff || quad_count > MAX_QUADS) begin
      $fatal(1, "RESET FAIL: cannot read %s/len.hex", case_dir);
    end
    $readmemh({case_dir, "/in.hex"}, quads, 0, quad_count - 1);
    $display("case %s: %0d input quads, sent without configuration, so the profile stays unknown", case_dir, quad_count);

    // Power up with both resets inactive
    repeat (5) @(posedge clk);
    check_unknown_start();

    // Apply both resets together, release the ring first
    fork
      main_reset(30);
      ring_reset(4);
    join
    main_checked = 1'b1;
    ring_checked = 1'b1;
    $display("clk %0d: both resets released, checking every control at every edge", cycle);

    // Idle, then a ring access and input in the first cycle after release
    repeat (200) @(posedge clk);
    fork
      ring_packets(5);
    join_none
    streaming = 1'b1;
    wait (next_quad >= 9000 || cycle > 200_000);
    $display("clk %0d: %0d quads accepted, %0d output quads", cycle, next_quad, out_seen);

    // Main reset in mid-traffic, then start a new stripe
    fork
      main_reset(20);
      begin
        @(posedge clk);
        next_quad = 0;
      end
    join
    wait (next_quad >= 4000 || cycle > 200_000);
    $display("clk %0d: %0d quads of the new stripe accepted, %0d output quads", cycle, next_quad, out_seen);

    // Ring reset with packets on the ring, and a packet at once after it
    fork
      ring_packets(6);
      begin
        repeat (12) @(posedge ring_clk);
        ring_reset(4);
      end
    join
    ring_packets(3);

    // Run the stream out
    wait (next_quad >= quad_count || cycle > 200_000);
    streaming = 1'b0;
    repeat (3000) @(posedge clk);

    // Report
    $display("");
    $display("signal                           unknown edges");
    for (int i = 0; i < MAIN_SIGNALS; i++) begin
      $display("%32s  %d", main_name[i], unknown_edges[i]);
    end
    for (int i = 0; i < RING_SIGNALS; i++) begin
      $display("%32s  %d", ring_name[i], ring_unknown_edges[i]);
    end
    $display("clk edges %0d, ring edges %0d, quads accepted %0d, output quads %0d, ring bytes back %0d",
             cycle, ring_cycle, accepted, out_seen, ring_bytes);
    if (accepted == 0 || out_seen == 0 || ring_bytes == 0) begin
      fail("no traffic passed, so the check says nothing");
    end
    if (errors == 0) begin
      $display("RESET PASS: no control signal unknown after reset");
      $finish;
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $fatal(1, "RESET FAIL");
    end
  end

endmodule
