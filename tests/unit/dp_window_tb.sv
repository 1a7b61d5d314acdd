// Analysis and synthesis window unit bench

`timescale 1ns/1ps

module dp_window_tb #(
  parameter int W = 17
);

  import sdn_pkg::*;

  localparam int TAGW = 16;
  localparam int MAX_SAMPLES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic analysis_valid = 1'b0;
  logic [15:0] analysis_sample = '0;
  logic [3:0] analysis_y = '0;
  logic [3:0] analysis_x = '0;
  logic [TAGW-1:0] analysis_tag = '0;
  logic analysis_out_valid;
  logic signed [W-1:0] analysis_out;
  logic [TAGW-1:0] analysis_out_tag;
  logic synthesis_valid = 1'b0;
  logic signed [W-1:0] synthesis_r = '0;
  logic [3:0] synthesis_y = '0;
  logic [3:0] synthesis_x = '0;
  logic [TAGW-1:0] synthesis_tag = '0;
  logic synthesis_out_valid;
  logic [15:0] synthesis_out;
  logic [TAGW-1:0] synthesis_out_tag;

  logic [31:0] analysis_in [MAX_SAMPLES];
  logic [31:0] analysis_expected [MAX_SAMPLES];
  logic [31:0] synthesis_in [MAX_SAMPLES];
  logic [31:0] synthesis_expected [MAX_SAMPLES];
  int analysis_count;
  int synthesis_count;
  int analysis_checked = 0;
  int synthesis_checked = 0;
  int errors = 0;
  int cycle = 0;
  int analysis_sent [$];
  int synthesis_sent [$];
  string folder;

  always #0.4545 clk = ~clk;

  sdn_window_analysis #(
    .W    (W),
    .TAGW (TAGW)
  ) dut_analysis (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (analysis_valid),
    .in_sample (analysis_sample),
    .in_y      (analysis_y),
    .in_x      (analysis_x),
    .in_tag    (analysis_tag),
    .out_valid (analysis_out_valid),
    .out_v     (analysis_out),
    .out_tag   (analysis_out_tag)
  );

  sdn_window_synthesis #(
    .W    (W),
    .TAGW (TAGW)
  ) dut_synthesis (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (synthesis_valid),
    .in_r      (synthesis_r),
    .in_y      (synthesis_y),
    .in_x      (synthesis_x),
    .in_tag    (synthesis_tag),
    .out_valid (synthesis_out_valid),
    .out_o     (synthesis_out),
    .out_tag   (synthesis_out_tag)
  );

  function automatic int load(input string path, ref logic [31:0] words [MAX_SAMPLES]);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (count < MAX_SAMPLES && $fscanf(file, "%h", words[count]) == 1) begin
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // Check both windows in order, at exactly the stated latency
  always @(posedge clk) begin
    cycle++;
    if (analysis_out_valid) begin
      automatic int given = analysis_sent.pop_front();
      automatic int index = int'(analysis_out_tag);
      if (cycle - given != WINDOW_ANALYSIS_LATENCY || index != analysis_checked) begin
        $error("analysis sample %0d: latency %0d, tag %0d", analysis_checked, cycle - given, index);
        errors++;
      end else if (analysis_out != W'(analysis_expected[index])) begin
        $error("analysis sample %0d: got %h, expected %h", index, analysis_out, analysis_expected[index]);
        errors++;
      end
      analysis_checked++;
    end
    if (synthesis_out_valid) begin
      automatic int given = synthesis_sent.pop_front();
      automatic int index = int'(synthesis_out_tag);
      if (cycle - given != WINDOW_SYNTHESIS_LATENCY || index != synthesis_checked) begin
        $error("synthesis sample %0d: latency %0d, tag %0d", synthesis_checked, cycle - given, index);
        errors++;
      end else if (synthesis_out != synthesis_expected[index][15:0]) begin
        $error("synthesis sample %0d: got %h, expected %h", index, synthesis_out, synthesis_expected[index]);
        errors++;
      end
      synthesis_checked++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/rtl_dp/unit";
    end
    analysis_count = load({folder, "/analysis_in.hex"}, analysis_in);
    synthesis_count = load({folder, "/synthesis_in.hex"}, synthesis_in);
    if (load({folder, "/analysis_out.hex"}, analysis_expected) != analysis_count ||
        load({folder, "/synthesis_out.hex"}, synthesis_expected) != synthesis_count) begin
      $fatal(1, "vector files do not agree");
    end
    $display("windows: %0d analysis and %0d synthesis samples from %s", analysis_count,
             synthesis_count, folder);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Drive both with their own random gaps
    for (int n = 0; n < analysis_count || n < synthesis_count; ) begin
      @(negedge clk);
      analysis_valid = 1'b0;
      synthesis_valid = 1'b0;
      if (n < analysis_count && $urandom_range(0, 4) != 0) begin
        analysis_valid = 1'b1;
        {analysis_y, analysis_x, analysis_sample} = analysis_in[n][23:0];
        analysis_tag = TAGW'(n);
        analysis_sent.push_back(cycle + 1);
      end
      if (n < synthesis_count && analysis_valid) begin
        synthesis_valid = 1'b1;
        {synthesis_y, synthesis_x, synthesis_r} = synthesis_in[n][W+7:0];
        synthesis_tag = TAGW'(n);
        synthesis_sent.push_back(cycle + 1);
      end
      if (analysis_valid || n >= analysis_count) begin
        if (n >= analysis_count && n < synthesis_count) begin
          synthesis_valid = 1'b1;
          {synthesis_y, synthesis_x, synthesis_r} = synthesis_in[n][W+7:0];
          synthesis_tag = TAGW'(n);
          synthesis_sent.push_back(cycle + 1);
        end
        n++;
      end
    end
    @(negedge clk);
    analysis_valid = 1'b0;
    synthesis_valid = 1'b0;
    repeat (6) @(negedge clk);

    if (analysis_checked != analysis_count || synthesis_checked != synthesis_count) begin
      $error("%0d of %0d analysis and %0d of %0d synthesis samples left", analysis_checked,
             analysis_count, synthesis_checked, synthesis_count);
      errors++;
    end
    $display("windows: %0d analysis and %0d synthesis samples checked, %0d errors",
             analysis_checked, synthesis_checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
