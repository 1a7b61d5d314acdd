// Forward FFT unit bench

`timescale 1ns/1ps

module dp_fft_fwd_tb #(
  parameter int W = 17
);

  import sdn_pkg::*;

  localparam int TAGW = 16;
  localparam int MAX_FRAMES = 1024;
  localparam int RESET_FRAME = 40;
  localparam int LATENCY = FFT_FWD_LATENCY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_adv = 1'b0;
  logic signed [W-1:0] in_re = '0;
  logic signed [W-1:0] in_im = '0;
  logic [TAGW-1:0] in_tag = '0;
  logic out_adv;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic [TAGW-1:0] out_tag;
  logic [3:0] out_pos;
  logic real_adv;
  logic signed [W-1:0] real_re;
  logic signed [W-1:0] real_im;
  logic [TAGW-1:0] real_tag;
  logic [3:0] real_pos;

  logic [2*W-1:0] stimulus [MAX_FRAMES*16];
  logic [2*W-1:0] expected [MAX_FRAMES*16];
  bit real_frame [MAX_FRAMES];
  int real_checked = 0;
  int frames;
  int samples;
  int next_check = 0;
  int errors = 0;
  int checked = 0;
  int advances = 0;
  int output_advances = 0;
  int advance_of_sample [MAX_FRAMES*16];
  string folder;

  always #0.4545 clk = ~clk;

  sdn_fft_fwd #(
    .W    (W),
    .TAGW (TAGW)
  ) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .in_adv  (in_adv),
    .in_re   (in_re),
    .in_im   (in_im),
    .in_tag  (in_tag),
    .out_adv (out_adv),
    .out_re  (out_re),
    .out_im  (out_im),
    .out_tag (out_tag),
    .out_pos (out_pos)
  );

  // Same input with the imaginary part dropped, checked on real frames only
  sdn_fft_fwd #(
    .W       (W),
    .TAGW    (TAGW),
    .REAL_IN (1'b1)
  ) dut_real (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .in_adv  (in_adv),
    .in_re   (in_re),
    .in_im   ('0),
    .in_tag  (in_tag),
    .out_adv (real_adv),
    .out_re  (real_re),
    .out_im  (real_im),
    .out_tag (real_tag),
    .out_pos (real_pos)
  );

  always @(posedge clk) begin
    if (real_adv != out_adv || real_tag != out_tag || real_pos != out_pos) begin
      $error("real-input copy differs in its controls");
      errors++;
    end
    if (real_adv && real_tag[TAGW-1] && real_frame[real_tag[TAGW-2:4]]) begin
      if ({real_re, real_im} != expected[real_tag[TAGW-2:0]]) begin
        $error("real-input copy, sample %0d: got %h %h", real_tag[TAGW-2:0], real_re, real_im);
        errors++;
      end
      real_checked++;
    end
  end

  function automatic int load(input string path, ref logic [2*W-1:0] words [MAX_FRAMES*16]);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (count < MAX_FRAMES * 16 && $fscanf(file, "%h", words[count]) == 1) begin
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // Feed one sample, after a random number of idle cycles
  task automatic feed(input logic [2*W-1:0] word, input logic [TAGW-1:0] tag);
    while ($urandom_range(0, 3) == 0) begin
      @(negedge clk);
      in_adv = 1'b0;
      in_re = W'($urandom);
      in_im = W'($urandom);
    end
    @(negedge clk);
    in_adv = 1'b1;
    in_re = word[2*W-1:W];
    in_im = word[W-1:0];
    in_tag = tag;
    if (tag[TAGW-1]) begin
      advance_of_sample[tag[TAGW-2:0]] = advances;
    end
    advances++;
  endtask

  task automatic feed_frames(input int first, input int last);
    for (int n = first * 16; n < last * 16; n++) begin
      feed(stimulus[n], {1'b1, 15'(n)});
    end
  endtask

  task automatic flush(input int count);
    for (int n = 0; n < count * 16; n++) begin
      feed({W'($urandom), W'($urandom)}, '0);
    end
  endtask

  // Check every real output against the model, in order, then count the advance
  always @(posedge clk) begin
    if (out_adv && out_tag[TAGW-1]) begin
      if (out_tag[TAGW-2:0] != 15'(next_check)) begin
        $error("sample %0d left where %0d was due", out_tag[TAGW-2:0], next_check);
        errors++;
      end else begin
        if ({out_re, out_im} != expected[next_check]) begin
          $error("sample %0d: got %h %h, expected %h", next_check, out_re, out_im, expected[next_check]);
          errors++;
        end
        if (out_pos != 4'(next_check)) begin
          $error("sample %0d: out_pos %0d", next_check, out_pos);
          errors++;
        end
        if (output_advances - 1 != advance_of_sample[next_check] + LATENCY) begin
          $error("sample %0d: given at advance %0d, left at %0d", next_check,
                 advance_of_sample[next_check], output_advances - 1);
          errors++;
        end
      end
      next_check++;
      checked++;
    end
    if (in_adv && rst_n) begin
      output_advances++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/rtl_dp/unit";
    end
    samples = load({folder, "/fft_fwd_in.hex"}, stimulus);
    if (load({folder, "/fft_fwd_out.hex"}, expected) != samples) begin
      $fatal(1, "vector files differ in length");
    end
    frames = samples / 16;
    for (int frame = 0; frame < frames; frame++) begin
      real_frame[frame] = 1'b1;
      for (int n = 0; n < 16; n++) begin
        if (stimulus[16 * frame + n][W-1:0] != '0) begin
          real_frame[frame] = 1'b0;
        end
      end
    end
    $display("forward FFT: %0d frames from %s", frames, folder);
    if (frames <= RESET_FRAME) begin
      $fatal(1, "too few frames");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Stream, then reset in mid-frame with samples in flight
    feed_frames(0, RESET_FRAME);
    for (int n = 0; n < 5; n++) begin
      feed(stimulus[RESET_FRAME * 16 + n], '0);
    end
    @(negedge clk);
    in_adv = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    $display("reset after %0d frames, %0d samples checked", RESET_FRAME, checked);
    if (checked == 0 || checked > RESET_FRAME * 16) begin
      $error("%0d samples left before the reset", checked);
      errors++;
    end
    rst_n = 1'b1;
    advances = 0;
    output_advances = 0;
    next_check = RESET_FRAME * 16;

    // Restart at a frame boundary, then flush two frames
    feed_frames(RESET_FRAME, frames);
    flush(2);
    @(negedge clk);
    in_adv = 1'b0;
    repeat (4) @(negedge clk);

    if (next_check != samples) begin
      $error("%0d of %0d samples left the FFT", next_check, samples);
      errors++;
    end
    $display("forward FFT: %0d samples checked, %0d of them on the real-input copy, %0d errors",
             checked, real_checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
