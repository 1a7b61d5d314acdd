// Twiddle multiplier

module sdn_dp_twiddle #(
  parameter int W = 17,
  parameter bit INVERSE = 1'b0
) (
  input  logic                clk,
  input  logic [3:0]          load_position,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  import sdn_pkg::*;

  localparam int PW = W + 16;
  localparam int SW = W + 17;
  localparam logic [16*16-1:0] COS_TABLE = twiddle_cos_table();
  localparam logic [16*16-1:0] SIN_TABLE = twiddle_sin_table();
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

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [PW-1:0] re_cos;
  logic signed [PW-1:0] im_sin;
  logic signed [PW-1:0] re_sin;
  logic signed [PW-1:0] im_cos;
  logic signed [SW-1:0] rotated_re;
  logic signed [SW-1:0] rotated_im;

  // Load the coefficients with the sample that enters in_re and in_im
  always_ff @(posedge clk) begin
    cosine <= COS_TABLE[load_position * 16 +: 16];
    sine <= SIN_TABLE[load_position * 16 +: 16];
  end

  // Multiply
  always_ff @(posedge clk) begin
    re_cos <= in_re * cosine;
    im_sin <= in_im * sine;
    re_sin <= in_re * sine;
    im_cos <= in_im * cosine;
  end

  // Sum, round and saturate
  if (!INVERSE) begin : g_forward
    assign rotated_re = (SW'(re_cos) - SW'(im_sin) + ROUNDING) >>> 14;
    assign rotated_im = (SW'(re_sin) + SW'(im_cos) + ROUNDING) >>> 14;
  end else begin : g_conjugate
    assign rotated_re = (SW'(re_cos) + SW'(im_sin) + ROUNDING) >>> 14;
    assign rotated_im = (SW'(im_cos) - SW'(re_sin) + ROUNDING) >>> 14;
  end

  always_ff @(posedge clk) begin
    out_re <= saturate(rotated_re);
    out_im <= saturate(rotated_im);
  end

endmodule
