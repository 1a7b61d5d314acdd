// Tile noise scale

module sdn_top_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // framed quads
  input  logic        quad_valid,
  input  logic        quad_tile_start,
  input  logic        quad_tile_last,
  input  logic [3:0]  quad_count,
  input  logic        tile_closing,
  input  logic [63:0] active_strength,

  // one scale for each lane
  output logic [3:0]  scale_valid,
  output logic [15:0] scale_value
);

  // Build the reciprocal table, 65536 / i with entry 1 limited to 16 bits
  function automatic logic [4095:0] reciprocal_table();
    logic [4095:0] entries;
    entries = '0;
    entries[31:16] = 16'hffff;
    for (int i = 2; i < 256; i++) begin
      entries[i*16 +: 16] = 16'(65536 / i);
    end
    return entries;
  endfunction

  localparam logic [4095:0] RECIPROCAL = reciprocal_table();

  // Sum the frame counts of the tile
  logic [11:0] count_sum;
  logic [11:0] count_final;
  logic [7:0]  mean_count;
  logic        total_valid;

  assign count_final = count_sum + {8'd0, quad_count};

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      count_sum <= (quad_tile_start ? 12'd0 : count_sum) + {8'd0, quad_count};
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid & quad_tile_last) begin
      mean_count <= count_final[11:4];
    end
  end

  // Capture the tile's strengths at the edge that frames its last quad.
  // The active copy changes only between tiles, so these are the values
  // that were active at the tile's start.
  logic        strength_clock;
  logic [63:0] tile_strength;

  sdn_clock_gate u_strength_gate (
    .clk         (clk),
    .enable      (tile_closing | !rst_n),
    .test_enable (scan_en),
    .gclk        (strength_clock)
  );

  always_ff @(posedge strength_clock) begin
    tile_strength <= active_strength;
  end

  // Look up the reciprocal of the mean count
  logic [15:0] reciprocal;
  logic        reciprocal_valid;
  logic        tile_empty;

  always_ff @(posedge clk) begin
    if (total_valid) begin
      reciprocal <= RECIPROCAL[mean_count*16 +: 16];
      tile_empty <= mean_count == 8'd0;
    end
  end

  // Step through the four lanes
  logic [1:0]  lane;
  logic        lane_active;
  logic [15:0] operand;
  logic [1:0]  operand_lane;
  logic        operand_valid;
  logic [23:0] partial_low;
  logic [23:0] partial_high;
  logic [1:0]  partial_lane;
  logic        partial_valid;
  logic [31:0] product_full;
  logic [19:0] product;
  logic [1:0]  product_lane;
  logic        product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid      <= 1'b0;
      reciprocal_valid <= 1'b0;
      lane_active      <= 1'b0;
      lane             <= 2'd0;
      operand_valid    <= 1'b0;
      partial_valid    <= 1'b0;
      product_valid    <= 1'b0;
      scale_valid      <= 4'd0;
    end else begin
      total_valid      <= quad_valid & quad_tile_last;
      reciprocal_valid <= total_valid;
      lane_active      <= reciprocal_valid | (lane_active & (lane != 2'd3));
      lane             <= lane_active ? lane + 2'd1 : 2'd0;
      operand_valid    <= lane_active;
      partial_valid    <= operand_valid;
      product_valid    <= partial_valid;
      scale_valid      <= product_valid ? 4'b0001 << product_lane : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_active) begin
      operand      <= tile_strength[lane*16 +: 16];
      operand_lane <= lane;
    end
  end

  // Multiply in two stages: two 16x8 partial products, then their sum.
  // A whole 16x16 product in one cycle was estimated a few ps short of the
  // period at the slow corner.
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_low  <= operand * reciprocal[7:0];
      partial_high <= operand * reciprocal[15:8];
      partial_lane <= operand_lane;
    end
  end

  assign product_full = {8'd0, partial_low} + {partial_high, 8'd0};

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product      <= product_full[31:12];
      product_lane <= partial_lane;
    end
  end

  // Shift and limit; an empty tile gets the largest scale
  always_ff @(posedge clk) begin
    if (product_valid) begin
      scale_value <= (tile_empty | (product[19:16] != 4'd0)) ? 16'hffff : product[15:0];
    end
  end

endmodule
