// Wiener gain unit bench

`timescale 1ns/1ps

module dp_gain_tb #(
  parameter int W = 17
);

  import sdn_pkg::*;

  localparam int TAGW = 16;
  localparam int MAX_BINS = 4096;
  localparam int MAX_GROUPS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [W-1:0] in_re = '0;
  logic signed [W-1:0] in_im = '0;
  logic [3:0] in_p = '0;
  logic [3:0] in_q = '0;
  logic in_real = 1'b0;
  logic [15:0] in_scale = '0;
  logic [TAGW-1:0] in_tag = '0;
  logic prof_rd;
  logic [5:0] prof_addr;
  logic [20:0] prof_rdata;
  logic out_valid;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic out_real;
  logic [TAGW-1:0] out_tag;

  logic [20:0] profiles [MAX_GROUPS*64];
  logic [2*W+23:0] stimulus [MAX_BINS];
  logic [2*W+16:0] expected [MAX_BINS];
  logic [20:0] memory [64];
  int bin_count;
  int group_count;
  int errors = 0;
  int checked = 0;
  int flushed = 0;
  int reads = 0;
  int cycle = 0;
  int sent_cycle [$];
  int sent_index [$];
  bit sent_real [$];
  string folder;

  always #0.4545 clk = ~clk;

  sdn_gain #(
    .W    (W),
    .TAGW (TAGW)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_re      (in_re),
    .in_im      (in_im),
    .in_p       (in_p),
    .in_q       (in_q),
    .in_real    (in_real),
    .in_scale   (in_scale),
    .in_tag     (in_tag),
    .prof_rd    (prof_rd),
    .prof_addr  (prof_addr),
    .prof_rdata (prof_rdata),
    .out_valid  (out_valid),
    .out_re     (out_re),
    .out_im     (out_im),
    .out_real   (out_real),
    .out_tag    (out_tag)
  );

  // Profile memory, read data one cycle after the request
  always @(posedge clk) begin
    if (prof_rd) begin
      prof_rdata <= memory[prof_addr];
      reads++;
    end else begin
      prof_rdata <= 21'($urandom);
    end
  end

  // Check every bin in order, at exactly the stated latency
  always @(posedge clk) begin
    cycle++;
    if (out_valid) begin
      if (sent_cycle.size() == 0) begin
        $error("bin left that was never sent");
        errors++;
      end else begin
        automatic int index = sent_index.pop_front();
        automatic int given = sent_cycle.pop_front();
        automatic bit real_bin = sent_real.pop_front();
        if (cycle - given != GAIN_LATENCY) begin
          $error("bin %0d: latency %0d", index, cycle - given);
          errors++;
        end
        if (out_tag != TAGW'(index) || out_real != real_bin) begin
          $error("bin %0d: tag %0d real %0d", index, out_tag, out_real);
          errors++;
        end
        if (real_bin) begin
          if ({out_re, out_im} != expected[index][2*W+16:17]) begin
            $error("bin %0d: got %h %h, expected %h (G %0d)", index, out_re, out_im,
                   expected[index][2*W+16:17], expected[index][16:0]);
            errors++;
          end
          checked++;
        end else begin
          flushed++;
        end
      end
    end
  end

  function automatic int load_profiles(input string path);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (count < MAX_GROUPS * 64 && $fscanf(file, "%h", profiles[count]) == 1) begin
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic int load_bins(input string path, input bit output_file);
    int file;
    int count;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (count < MAX_BINS && $fscanf(file, "%h", word) == 1) begin
      if (output_file) begin
        expected[count] = word[2*W+16:0];
      end else begin
        stimulus[count] = word[2*W+23:0];
      end
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // Send one bin after a random number of idle cycles
  task automatic send(input logic [2*W+23:0] word, input bit real_bin, input int index);
    while ($urandom_range(0, 4) == 0) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_re = W'($urandom);
    end
    @(negedge clk);
    in_valid = 1'b1;
    {in_p, in_q, in_scale} = word[2*W+23:2*W];
    in_re = real_bin ? word[2*W-1:W] : W'($urandom);
    in_im = real_bin ? word[W-1:0] : W'($urandom);
    in_real = real_bin;
    in_tag = TAGW'(index);
    sent_cycle.push_back(cycle + 1);
    sent_index.push_back(index);
    sent_real.push_back(real_bin);
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/rtl_dp/unit";
    end
    group_count = load_profiles({folder, "/gain_profile.hex"}) / 64;
    bin_count = load_bins({folder, "/gain_in.hex"}, 1'b0);
    if (load_bins({folder, "/gain_out.hex"}, 1'b1) != bin_count || bin_count % (16 * group_count) != 0) begin
      $fatal(1, "vector files do not agree");
    end
    $display("gain: %0d bins in %0d profile groups from %s", bin_count, group_count, folder);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int group = 0; group < group_count; group++) begin
      automatic int columns = bin_count / 16 / group_count;
      automatic int reads_before;
      for (int entry = 0; entry < 64; entry++) begin
        memory[entry] = profiles[64 * group + entry];
      end
      reads_before = reads;
      for (int column = 0; column < columns; column++) begin
        automatic int first = (group * columns + column) * 16;

        // A flush column between real ones must read nothing
        if (column % 3 == 1) begin
          for (int q = 0; q < 16; q++) begin
            send({stimulus[first + q][2*W+23:2*W+20], 4'(q), (2*W+16)'(0)}, 1'b0, MAX_BINS + q);
          end
        end
        for (int q = 0; q < 16; q++) begin
          send(stimulus[first + q], 1'b1, first + q);
        end
      end
      idle(4);
      if (reads - reads_before != 9 * columns) begin
        $error("group %0d: %0d profile reads for %0d columns", group, reads - reads_before, columns);
        errors++;
      end
      $display("group %0d: %0d bins checked so far", group, checked);
    end
    idle(GAIN_LATENCY + 2);

    if (checked != bin_count || sent_cycle.size() != 0) begin
      $error("%0d of %0d bins checked, %0d still inside", checked, bin_count, sent_cycle.size());
      errors++;
    end
    $display("gain: %0d bins checked, %0d flush bins passed, %0d errors", checked, flushed, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
