// Scan shift testbench

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 36;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECK_BITS = 256;
  localparam int RECORD = MAX_LENGTH + CHECK_BITS;

  // Both clocks shift at 10 ns, on the same edges
  logic clk = 1'b0;

  always begin
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  end

  // Design in shift mode, functional inputs idle
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic              out_valid;
  logic [63:0]       out_data;
  logic              ring_out_valid;
  logic [7:0]        ring_out_data;

  sdn_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (70'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain names in port order
  function automatic string chain_name(input int chain);
    string plane [4] = '{"nw", "ne", "sw", "se"};

    if (chain >= 32) begin
      return $sformatf("top %0d", chain - 32);
    end
    return $sformatf("%s %0d%s", plane[chain / 8], chain % 8, chain % 8 == 7 ? " (ring_clk)" : "");
  endfunction

  // Patterns in and out, one bit a chain a cycle
  logic [CHAINS-1:0] sent     [RECORD];
  logic [CHAINS-1:0] received [RECORD];
  int                max_length;
  int                length   [CHAINS];
  bit                inverted [CHAINS];
  int                expected [CHAINS];
  string             lengths_file;
  int                errors = 0;

  initial begin
    int    seed;
    int    cycles;
    int    total;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      $fatal(1, "SCAN FAIL: no +max_length=N given");
    end
    if (max_length > MAX_LENGTH || max_length < 1) begin
      $fatal(1, "SCAN FAIL: +max_length must be 1 to %0d", MAX_LENGTH);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Take the stitched lengths, one decimal line a chain, where they are given
    expected = '{default: 0};
    if ($value$plusargs("lengths=%s", lengths_file)) begin
      int file;

      file = $fopen(lengths_file, "r");
      if (file == 0) begin
        $fatal(1, "SCAN FAIL: cannot read %s", lengths_file);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($fscanf(file, "%d", expected[chain]) != 1) begin
          $fatal(1, "SCAN FAIL: %s has fewer than %0d lengths", lengths_file, CHAINS);
        end
      end
      $fclose(file);
      $display("expected chain lengths from %s", lengths_file);
    end
    cycles = max_length + CHECK_BITS;

    // Flush every chain with zeros
    $display("shifting %0d zeros into %0d chains", max_length, CHAINS);
    repeat (max_length) begin
      @(negedge clk);
      scan_in = '0;
    end
    @(posedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        $display("ERROR chain %s: scan_out is %b after %0d shifts of zeros", chain_name(chain), scan_out[chain],
                 max_length);
        errors++;
      end
    end

    // Shift a random pattern and record what leaves
    $display("shifting %0d random bits", cycles);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(0, 1);
      end
      sent[t] = scan_in;
      @(posedge clk);
      received[t] = scan_out;
    end
    scan_in = '0;

    // Find each chain's length and polarity from the recording
    total = 0;
    $display("");
    $display("           chain  length  inverted");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 1; delay <= max_length && length[chain] == 0; delay++) begin
        bit polarity;
        bit match;

        polarity = received[delay][chain] ^ sent[0][chain];
        match    = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          if (received[t][chain] !== (sent[t - delay][chain] ^ polarity)) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length[chain]   = delay;
          inverted[chain] = polarity;
        end
      end
      if (length[chain] == 0) begin
        $display("%16s  none  (no shift of 1 to %0d cycles matches)", chain_name(chain), max_length);
        errors++;
      end else if (expected[chain] != 0 && expected[chain] != length[chain]) begin
        $display("%16s  %6d  %s  (stitched with %0d cells)", chain_name(chain), length[chain],
                 inverted[chain] ? "yes" : "no", expected[chain]);
        errors++;
      end else begin
        $display("%16s  %6d  %s", chain_name(chain), length[chain], inverted[chain] ? "yes" : "no");
        total += length[chain];
      end
    end
    $display("scan cells on all chains: %0d", total);

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shift", CHAINS);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d chains do not shift as stitched", errors);
      $fatal(1, "SCAN FAIL");
    end
  end

endmodule
