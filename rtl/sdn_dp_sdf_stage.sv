// Single-path delay feedback butterfly

module sdn_dp_sdf_stage #(
  parameter int W = 17,
  parameter int DEPTH = 8,
  parameter bit INVERSE = 1'b0,
  parameter bit REAL_ONLY = 1'b0
) (
  input  logic                clk,
  input  logic                second_half,
  input  logic                rotate,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  localparam int SW = W + 2;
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

  logic signed [W-1:0] delay_re [DEPTH];
  logic signed [W-1:0] delay_im [DEPTH];
  logic signed [W-1:0] head_re;
  logic signed [W-1:0] head_im;
  logic signed [W-1:0] sum_re;
  logic signed [W-1:0] sum_im;
  logic signed [W-1:0] difference_re;
  logic signed [W-1:0] difference_im;

  // Entries at odd places are held inverted, because the kit's flip-flop has
  // only an inverted output and a plain shift would need an inverter a bit.
  if ((DEPTH - 1) % 2 == 1) begin : g_head_inverted
    assign head_re = ~delay_re[DEPTH-1];
    assign head_im = ~delay_im[DEPTH-1];
  end else begin : g_head
    assign head_re = delay_re[DEPTH-1];
    assign head_im = delay_im[DEPTH-1];
  end

  if (!INVERSE) begin : g_forward
    logic signed [SW-1:0] operand_re;
    logic signed [SW-1:0] operand_im;
    logic signed [W-1:0] plus_im;
    logic signed [W-1:0] minus_im;

    // Fold -j into the pair: (re, im) becomes (im, -re), exact at full width
    assign operand_re = SW'(rotate ? in_im : in_re);
    assign operand_im = SW'(rotate ? in_re : in_im);

    // Halve with rounding, (u + 1) >> 1
    assign sum_re = saturate((SW'(head_re) + operand_re + SW'(1)) >>> 1);
    assign difference_re = saturate((SW'(head_re) - operand_re + SW'(1)) >>> 1);
    assign plus_im = saturate((SW'(head_im) + operand_im + SW'(1)) >>> 1);
    assign minus_im = saturate((SW'(head_im) - operand_im + SW'(1)) >>> 1);

    assign sum_im = rotate ? minus_im : plus_im;
    assign difference_im = rotate ? plus_im : minus_im;
  end else begin : g_inverse
    logic im_is_min;
    logic signed [SW-1:0] sum_operand_re;
    logic signed [SW-1:0] difference_operand_re;
    logic signed [SW-1:0] sum_carry_re;
    logic signed [SW-1:0] difference_carry_re;
    logic signed [SW-1:0] operand_im;

    // Fold +j into the pair: (re, im) becomes (sat(-im), re). The negation is
    // taken as ~im plus a carry that is dropped for the most negative im, so no
    // incrementer sits in front of the adder.
    assign im_is_min = (in_im == MIN_VALUE[W-1:0]);
    assign sum_operand_re = rotate ? SW'(~in_im) : SW'(in_re);
    assign sum_carry_re = SW'(rotate && !im_is_min);
    assign difference_operand_re = rotate ? SW'(in_im) : SW'(~in_re);
    assign difference_carry_re = SW'(rotate ? im_is_min : 1'b1);
    assign operand_im = SW'(rotate ? in_re : in_im);

    assign sum_re = saturate(SW'(head_re) + sum_operand_re + sum_carry_re);
    assign difference_re = saturate(SW'(head_re) + difference_operand_re + difference_carry_re);
    assign sum_im = saturate(SW'(head_im) + operand_im);
    assign difference_im = saturate(SW'(head_im) - operand_im);
  end

  // Shift the delay line
  always_ff @(posedge clk) begin
    delay_re[0] <= second_half ? difference_re : in_re;
    for (int k = 1; k < DEPTH; k++) begin
      delay_re[k] <= ~delay_re[k-1];
    end
  end

  always_ff @(posedge clk) begin
    out_re <= second_half ? sum_re : head_re;
  end

  // Leave the imaginary half out where it is known to be zero
  if (!REAL_ONLY) begin : g_imaginary
    always_ff @(posedge clk) begin
      delay_im[0] <= second_half ? difference_im : in_im;
      for (int k = 1; k < DEPTH; k++) begin
        delay_im[k] <= ~delay_im[k-1];
      end
    end

    always_ff @(posedge clk) begin
      out_im <= second_half ? sum_im : head_im;
    end
  end else begin : g_real
    assign delay_im = '{default: '0};
    assign out_im = '0;
  end

endmodule
