// Twiddle multiplier

module sdn_dp_twiddle #(
  parameter int W = 17,
  parameter bit INVERSE = 1'b0
) (
  input  logic                clk,
  input  logic [3:0]          position,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  import sdn_pkg::*;

  localparam int SW = W + 18;
  localparam logic [16*16-1:0] COS_TABLE = twiddle_cos_table();
  localparam logic [16*16-1:0] SUM_TABLE = twiddle_sum_table();
  localparam logic [16*16-1:0] DIFFERENCE_TABLE = twiddle_difference_table();
  localparam logic signed [SW-1:0] ROUNDING = SW'(8192);
  localparam logic signed [SW-1:0] MAX_VALUE = SW'((64'sd1 <<< (W - 1)) - 1);
  localparam logic signed [SW-1:0] MIN_VALUE = SW'(-(64'sd1 <<< (W - 1)));

  function automatic logic signed [W-1:0] saturate(input logic signed [SW-1:0] value);
    if (value > MAX_VALUE) begin
      return MAX_VALUE[W-1:0];
    end
    if (value < MIN_VALUE) begin
      return MIN_VALUE[W-1:0];
    end
    return value[W-1:0];
  endfunction

  logic signed [W-1:0] re;
  logic signed [W-1:0] im;
  logic signed [W:0] pair_sum;
  logic signed [15:0] cosine;
  logic signed [15:0] re_coefficient;
  logic signed [15:0] im_coefficient;
  logic signed [SW-1:0] shared_product;
  logic signed [SW-1:0] re_product;
  logic signed [SW-1:0] im_product;
  logic signed [SW-1:0] rotated_re;
  logic signed [SW-1:0] rotated_im;

  // Rotate with three multiplies: C*(re+im) is shared, and the forward
  // rotation adds re*(S-C) and -im*(C+S); the conjugate adds im*(S-C) and -re*(C+S).
  always_ff @(posedge clk) begin
    re <= in_re;
    im <= in_im;
    pair_sum <= in_re + in_im;
    cosine <= COS_TABLE[position * 16 +: 16];
    if (!INVERSE) begin
      re_coefficient <= DIFFERENCE_TABLE[position * 16 +: 16];
      im_coefficient <= SUM_TABLE[position * 16 +: 16];
    end else begin
      re_coefficient <= SUM_TABLE[position * 16 +: 16];
      im_coefficient <= DIFFERENCE_TABLE[position * 16 +: 16];
    end
  end

  // Multiply
  always_ff @(posedge clk) begin
    shared_product <= pair_sum * cosine;
    re_product <= re * re_coefficient;
    im_product <= im * im_coefficient;
  end

  // Sum, round and saturate
  if (!INVERSE) begin : g_forward
    assign rotated_re = (shared_product - im_product + ROUNDING) >>> 14;
    assign rotated_im = (shared_product + re_product + ROUNDING) >>> 14;
  end else begin : g_conjugate
    assign rotated_re = (shared_product + im_product + ROUNDING) >>> 14;
    assign rotated_im = (shared_product - re_product + ROUNDING) >>> 14;
  end

  always_ff @(posedge clk) begin
    out_re <= saturate(rotated_re);
    out_im <= saturate(rotated_im);
  end

endmodule
