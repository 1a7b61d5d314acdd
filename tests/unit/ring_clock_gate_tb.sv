// Clock gate unit bench

`timescale 1ns/1ps

module ring_clock_gate_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_enable = 1'b0;
  logic [7:0] count;
  logic       enable;
  logic       gclk;
  logic [7:0] captured;
  logic [7:0] returned;
  logic [7:0] expected_captured;
  logic [7:0] expected_returned;
  logic       enable_at_fall = 1'b0;
  int         errors = 0;
  int         wrong_edges = 0;
  int         gated_edges = 0;
  int         cycles = 0;

  always #0.4545 clk = ~clk;

  // Source flops on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      enable <= 1'b0;
    end else begin
      count <= count + 8'd1;
      enable <= ($urandom_range(0, 2) != 0);
    end
  end

  sdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // Flop on the gated clock, and one back on the free clock
  always_ff @(posedge gclk) begin
    captured <= count;
  end

  always_ff @(posedge clk) begin
    returned <= captured;
  end

  // Predict from the values seen half a cycle before each edge
  always @(negedge clk) begin
    if (rst_n && cycles > 2) begin
      if (captured !== expected_captured || returned !== expected_returned) begin
        errors++;
        if (errors < 5) begin
          $display("ring_clock_gate: cycle %0d captured %0d/%0d returned %0d/%0d", cycles,
                   captured, expected_captured, returned, expected_returned);
        end
      end
    end
    expected_returned = captured;
    if (enable || test_enable) begin
      expected_captured = count;
    end else begin
      expected_captured = captured;
    end
    enable_at_fall = enable | test_enable;
    cycles++;
  end

  // Check that exactly the enabled edges pass
  always @(posedge clk) begin
    #0.1;
    if (rst_n && gclk !== enable_at_fall) begin
      wrong_edges++;
    end
  end

  always @(posedge gclk) begin
    gated_edges++;
  end

  initial begin
    $display("ring_clock_gate: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("ring_clock_gate: random enable, 400 cycles");
    repeat (400) @(negedge clk);
    $display("ring_clock_gate: test enable high, 50 cycles");
    test_enable = 1'b1;
    repeat (50) @(negedge clk);
    test_enable = 1'b0;
    repeat (50) @(negedge clk);
    $display("ring_clock_gate: %0d gated edges, %0d mismatches, %0d wrong edges", gated_edges, errors, wrong_edges);
    if (errors == 0 && wrong_edges == 0 && gated_edges > 250 && gated_edges < 450) begin
      $display("ring_clock_gate: PASS");
    end else begin
      $display("ring_clock_gate: FAIL");
    end
    $finish;
  end

endmodule
