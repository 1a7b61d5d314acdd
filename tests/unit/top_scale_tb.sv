// Top scale unit bench

`timescale 1ns/1ps

module top_scale_tb;

  localparam string FOLDER = "build/rtl_top/unit/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  logic        quad_valid = 1'b0;
  logic        quad_tile_start = 1'b0;
  logic        quad_tile_last = 1'b0;
  logic [3:0]  quad_count = '0;
  logic        tile_closing = 1'b0;
  logic [63:0] active_strength = '0;
  logic [3:0]  scale_valid;
  logic [15:0] scale_value;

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

  // Tiles: count sum, expected scales, strengths
  logic [139:0] tiles [1024];
  logic [31:0]  tile_total [1];
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Check each lane's scale against the model, in tile order
  int scale_count [4] = '{0, 0, 0, 0};
  int closed = 0;

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_n && scale_valid[lane]) begin
        logic [15:0] expected;
        expected = tiles[scale_count[lane]][64 + lane*16 +: 16];
        if (scale_count[lane] >= closed) begin
          fail($sformatf("lane %0d scale before its tile closed", lane));
        end else if (scale_value !== expected) begin
          fail($sformatf("tile %0d lane %0d: sum %0d strength %0d gives %0d, expected %0d", scale_count[lane], lane,
                         tiles[scale_count[lane]][139:128], tiles[scale_count[lane]][lane*16 +: 16], scale_value, expected));
        end
        scale_count[lane]++;
      end
    end
    if ($countones(scale_valid) > 1) begin
      fail("two lanes given a scale in one cycle");
    end
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int base;
    int extra;
    tile_total[0] = 0;
    $readmemh({FOLDER, "scale_len.hex"}, tile_total);
    if (tile_total[0] == 0) begin
      $display("BENCH FAIL no vectors in %s (run tests/unit/top_scale_vectors.py)", FOLDER);
      $finish;
    end
    $readmemh({FOLDER, "scale_tiles.hex"}, tiles);
    $display("top_scale_tb: %0d tiles", tile_total[0]);

    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    // Frame each tile as the framing stage does: tile_closing one cycle
    // ahead of the registered last quad
    for (int tile = 0; tile < tile_total[0]; tile++) begin
      base = tiles[tile][139:128] / 256;
      extra = tiles[tile][139:128] % 256;
      active_strength = tiles[tile][63:0];
      for (int index = 0; index <= 256; index++) begin
        if (index > 0 && $urandom_range(0, 15) == 0) begin
          quad_valid = 1'b0;
          tile_closing = 1'b0;
          @(negedge clk);
        end
        tile_closing = index == 255;
        if (index > 0) begin
          quad_valid = 1'b1;
          quad_tile_start = index == 1;
          quad_tile_last = index == 256;
          quad_count = 4'(base + ((index - 1) < extra ? 1 : 0));
        end
        @(negedge clk);
        if (index == 255) begin
          closed++;
          active_strength = {$urandom, $urandom};
        end
      end
      quad_valid = 1'b0;
      if (tile % 100 == 0) begin
        $display("tile %0d of %0d", tile, tile_total[0]);
      end
    end
    repeat (20) @(negedge clk);

    $display("scales %0d %0d %0d %0d of %0d", scale_count[0], scale_count[1], scale_count[2], scale_count[3], tile_total[0]);
    for (int lane = 0; lane < 4; lane++) begin
      if (scale_count[lane] != tile_total[0]) begin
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
