// Inverse 16-point FFT, decimation in time

module sdn_fft_inv #(
  parameter int W = 17,
  parameter int TAGW = 1,
  parameter bit REAL_OUT = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_adv,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [TAGW-1:0]     in_tag,
  output logic                out_adv,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic [TAGW-1:0]     out_tag,
  output logic [3:0]          out_pos
);

  import sdn_pkg::*;

  logic gclk;
  logic [3:0] count;
  logic signed [W-1:0] input_re;
  logic signed [W-1:0] input_im;
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;
  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;
  logic signed [W-1:0] twiddle_re;
  logic signed [W-1:0] twiddle_im;
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;

  // Frame positions of the samples that each stage takes in this advance
  logic [3:0] stage4_position;
  logic [3:0] stage3_position;
  logic [3:0] twiddle_position;
  logic [3:0] stage2_position;
  logic [3:0] stage1_position;

  assign stage4_position = count - 4'd1;
  assign stage3_position = count - 4'd3;
  assign twiddle_position = count - 4'd6;
  assign stage2_position = count - 4'd9;
  assign stage1_position = count - 4'd14;

  // Open the gate for a reset too, so that the count and tags clear
  sdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_adv || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_adv <= 1'b0;
    end else begin
      out_adv <= in_adv;
    end
  end

  // Count advances
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      count <= '0;
      out_pos <= '0;
    end else begin
      count <= count + 4'd1;
      out_pos <= count - 4'(FFT_INV_LATENCY);
    end
  end

  always_ff @(posedge gclk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  sdn_dp_sdf_stage #(
    .W         (W),
    .DEPTH     (1),
    .INVERSE   (1'b1),
    .REAL_ONLY (1'b0)
  ) u_stage4 (
    .clk         (gclk),
    .second_half (stage4_position[0]),
    .rotate      (1'b0),
    .in_re       (input_re),
    .in_im       (input_im),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  sdn_dp_sdf_stage #(
    .W         (W),
    .DEPTH     (2),
    .INVERSE   (1'b1),
    .REAL_ONLY (1'b0)
  ) u_stage3 (
    .clk         (gclk),
    .second_half (stage3_position[1]),
    .rotate      (stage3_position[1] && stage3_position[0]),
    .in_re       (stage4_re),
    .in_im       (stage4_im),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  sdn_dp_twiddle #(
    .W       (W),
    .INVERSE (1'b1)
  ) u_twiddle (
    .clk      (gclk),
    .position (twiddle_position),
    .in_re    (stage3_re),
    .in_im    (stage3_im),
    .out_re   (twiddle_re),
    .out_im   (twiddle_im)
  );

  sdn_dp_sdf_stage #(
    .W         (W),
    .DEPTH     (4),
    .INVERSE   (1'b1),
    .REAL_ONLY (1'b0)
  ) u_stage2 (
    .clk         (gclk),
    .second_half (stage2_position[2]),
    .rotate      (1'b0),
    .in_re       (twiddle_re),
    .in_im       (twiddle_im),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  sdn_dp_sdf_stage #(
    .W         (W),
    .DEPTH     (8),
    .INVERSE   (1'b1),
    .REAL_ONLY (REAL_OUT)
  ) u_stage1 (
    .clk         (gclk),
    .second_half (stage1_position[3]),
    .rotate      (stage1_position[3] && stage1_position[2]),
    .in_re       (stage2_re),
    .in_im       (stage2_im),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  sdn_dp_delay #(
    .WIDTH (TAGW),
    .DEPTH (FFT_INV_LATENCY + 1)
  ) u_tag (
    .clk      (gclk),
    .rst_n    (rst_n),
    .in_data  (in_tag),
    .out_data (out_tag)
  );

endmodule
