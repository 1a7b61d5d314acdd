// Analysis window

module sdn_window_analysis #(
  parameter int W = 17,
  parameter int TAGW = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [15:0]         in_sample,
  input  logic [3:0]          in_y,
  input  logic [3:0]          in_x,
  input  logic [TAGW-1:0]     in_tag,
  output logic                out_valid,
  output logic signed [W-1:0] out_v,
  output logic [TAGW-1:0]     out_tag
);

  import sdn_pkg::*;

  localparam logic [64*16-1:0] C2_TABLE = c2_table();

  logic [2:0] valid;
  logic [2:0] gclk;
  logic [5:0] folded_position;
  logic [15:0] sample;
  logic [15:0] coefficient;
  logic [W-1:0] product_high;
  logic [1:0][TAGW-1:0] tag;

  // Fold the position, since w1[15-n] = w1[n]
  assign folded_position = {in_y[3] ? ~in_y[2:0] : in_y[2:0], in_x[3] ? ~in_x[2:0] : in_x[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  // Gate each stage by the valid that enters it
  sdn_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk[0])
  );

  sdn_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gclk        (gclk[1])
  );

  sdn_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gclk        (gclk[2])
  );

  // Look up the coefficient
  always_ff @(posedge gclk[0]) begin
    sample <= in_sample;
    coefficient <= C2_TABLE[folded_position * 16 +: 16];
    tag[0] <= in_tag;
  end

  // Multiply, keeping the bits above the rounding position
  always_ff @(posedge gclk[1]) begin
    product_high <= W'((32'(sample) * 32'(coefficient)) >> (32 - W));
    tag[1] <= tag[0];
  end

  // Round, (s * c2 + 2**(32-W)) >> (33-W)
  always_ff @(posedge gclk[2]) begin
    out_v <= W'(({1'b0, product_high} + (W+1)'(1)) >> 1);
    out_tag <= tag[1];
  end

  assign out_valid = valid[2];

endmodule
