// Synthesis window and clamp

module sdn_window_synthesis #(
  parameter int W = 17,
  parameter int TAGW = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_r,
  input  logic [3:0]          in_y,
  input  logic [3:0]          in_x,
  input  logic [TAGW-1:0]     in_tag,
  output logic                out_valid,
  output logic [15:0]         out_o,
  output logic [TAGW-1:0]     out_tag
);

  import sdn_pkg::*;

  localparam logic [64*16-1:0] C2_TABLE = c2_table();
  localparam logic [64*16-1:0] LIM_TABLE = lim_table();
  localparam int PW = W + 17;

  logic [2:0] valid;
  logic [2:0] gclk;
  logic [5:0] folded_position;
  logic signed [W-1:0] value;
  logic [15:0] coefficient;
  logic [1:0][15:0] limit;
  logic signed [PW-1:0] product;
  logic signed [16:0] windowed;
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

  // Look up the coefficient and the clamp limit
  always_ff @(posedge gclk[0]) begin
    value <= in_r;
    coefficient <= C2_TABLE[folded_position * 16 +: 16];
    limit[0] <= LIM_TABLE[folded_position * 16 +: 16];
    tag[0] <= in_tag;
  end

  // Multiply and round down, (r * c2) >> (W-1)
  assign product = PW'(value) * $signed({1'b0, coefficient});

  always_ff @(posedge gclk[1]) begin
    windowed <= 17'(product >>> (W - 1));
    limit[1] <= limit[0];
    tag[1] <= tag[0];
  end

  // Clamp to [0, lim]
  always_ff @(posedge gclk[2]) begin
    if (windowed < 0) begin
      out_o <= '0;
    end else if (windowed > $signed({1'b0, limit[1]})) begin
      out_o <= limit[1];
    end else begin
      out_o <= windowed[15:0];
    end
    out_tag <= tag[1];
  end

  assign out_valid = valid[2];

endmodule
