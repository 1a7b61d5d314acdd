// Partition bench

`timescale 1ps/1ps

module plane_tb #(
  parameter int WIDTH = 0
);

  localparam int MAX_IN  = 65536;
  localparam int MAX_OUT = 16384;
  localparam int MAX_TILES = 256;
  localparam int CREDIT_DELAY = 10;
  localparam int OUT_CREDIT_DELAY = 8;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        rst_request = 1'b0;
  logic        ring_rst_request = 1'b0;

  logic        in_valid = 1'b0;
  logic [15:0] in_sample = '0;
  logic        in_tile_start = 1'b0;
  logic        in_stripe_start = 1'b0;
  logic        in_credit;
  logic        scale_valid = 1'b0;
  logic [15:0] scale_value = '0;
  logic        out_valid;
  logic [15:0] out_sample;
  logic        out_credit = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  logic [17:0] inputs [MAX_IN];
  logic [15:0] scales [MAX_TILES];
  logic [23:0] profile [64];
  logic [15:0] expected [MAX_OUT];
  int          input_count;
  int          tile_count;
  int          output_count;

  string       case_dir;
  string       test;
  string       second_case;
  int          reset_at;
  int          reload_at;
  logic [23:0] second_profile [64];
  int          gaps;
  int          hold;
  int          seed;
  int          errors = 0;
  int          received = 0;
  int          sent = 0;
  int          credit_stalls = 0;
  longint      cycle = 0;
  longint      first_cycle = 0;
  longint      last_cycle = 0;
  longint      last_output_cycle = 0;
  bit          stream_done = 1'b0;

  // Instantiate with the partition's own FFT width unless a run asks for another
  if (WIDTH == 0) begin : g_default
    sdn_plane dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .in_valid        (in_valid),
    .in_sample       (in_sample),
    .in_tile_start   (in_tile_start),
    .in_stripe_start (in_stripe_start),
    .in_credit       (in_credit),
    .scale_valid     (scale_valid),
    .scale_value     (scale_value),
    .out_valid       (out_valid),
    .out_sample      (out_sample),
    .out_credit      (out_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .part_id         (2'd0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );
  end else begin : g_width
    sdn_plane #(
      .FFT_WIDTH (WIDTH)
    ) dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .in_valid        (in_valid),
    .in_sample       (in_sample),
    .in_tile_start   (in_tile_start),
    .in_stripe_start (in_stripe_start),
    .in_credit       (in_credit),
    .scale_valid     (scale_valid),
    .scale_value     (scale_value),
    .out_valid       (out_valid),
    .out_sample      (out_sample),
    .out_credit      (out_credit),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .part_id         (2'd0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );
  end

  // Clocks: 0.909 ns and 5 ns, unrelated phases
  always #454 clk = ~clk;
  initial begin
    #1700;
    forever #2500 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Release resets from flops, as the top's synchronizers do
  always_ff @(posedge clk) rst_n <= rst_request;
  always_ff @(posedge ring_clk) ring_rst_n <= ring_rst_request;

  // Watchdog
  initial begin
    #400000000;
    $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d outputs", cycle, received, output_count);
    $finish;
  end

  // Ring packet to this partition's station
  task automatic ring_packet(input logic write, input logic [7:0] addr, input logic [23:0] data);
    logic [7:0] bytes [5];
    bytes[0] = {3'd1, write, 4'd0};
    bytes[1] = addr;
    bytes[2] = data[23:16];
    bytes[3] = data[15:8];
    bytes[4] = data[7:0];
    for (int k = 0; k < 5; k++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= bytes[k];
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= 8'd0;
  endtask

  // Read a register: the answer leaves one ring cycle behind each byte
  task automatic ring_read(input logic [7:0] addr, output logic [23:0] data);
    logic [7:0] bytes [5];
    int index;
    index = 0;
    fork
      ring_packet(1'b0, addr, 24'd0);
      begin
        while (index < 5) begin
          @(posedge ring_clk);
          if (ring_out_valid) begin
            bytes[index] = ring_out_data;
            index++;
          end
        end
      end
    join
    data = {bytes[2], bytes[3], bytes[4]};
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [23:0] data);
    ring_packet(1'b1, addr, data);
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic fetch_status(output logic [23:0] status);
    ring_write(8'h0A, 24'd0);
    ring_read(8'h0B, status);
  endtask

  // Input samples against credits, and the cycle at which each tile's scale is due
  longint scale_due [MAX_TILES];
  int     next_scale = 0;
  int credits = 16;
  logic [CREDIT_DELAY-1:0] credit_line = '0;

  always @(posedge clk) begin
    credit_line <= {credit_line[CREDIT_DELAY-2:0], in_credit};
  end

  task automatic stream(input int from, input int to);
    int index;
    index = from;
    while (index < to) begin
      @(posedge clk);
      credits = credits + int'(credit_line[CREDIT_DELAY-1]);
      if (gaps != 0 && $urandom_range(99) < gaps) begin
        in_valid <= 1'b0;
      end else if (credits == 0) begin
        in_valid <= 1'b0;
        credit_stalls++;
      end else begin
        if (first_cycle == 0) first_cycle = cycle;
        last_cycle = cycle;
        in_valid        <= 1'b1;
        in_sample       <= inputs[index][15:0];
        in_tile_start   <= inputs[index][16];
        in_stripe_start <= inputs[index][17];
        credits--;
        if (index % 256 == 255) begin
          scale_due[index / 256] = cycle + 9;
        end
        index++;
        sent++;
      end
    end
    @(posedge clk);
    credits = credits + int'(credit_line[CREDIT_DELAY-1]);
    in_valid <= 1'b0;
  endtask

  // Scale of each tile some cycles after its last sample

  always @(posedge clk) begin
    scale_valid <= 1'b0;
    if (next_scale < tile_count && scale_due[next_scale] != 0 && cycle >= scale_due[next_scale]) begin
      scale_valid <= 1'b1;
      scale_value <= scales[next_scale];
      next_scale++;
    end
  end

  // Output check and credit return
  logic [OUT_CREDIT_DELAY-1:0] out_credit_line = '0;
  int withheld = 0;
  int holding = 0;
  logic [1:0] reset_history = 2'b00;

  always @(posedge clk) begin
    logic give;
    give = out_credit_line[OUT_CREDIT_DELAY-1];
    out_credit_line <= {out_credit_line[OUT_CREDIT_DELAY-2:0], out_valid};
    if (hold != 0 && holding == 0 && $urandom_range(9999) < hold) begin
      holding = $urandom_range(6000, 200);
    end
    if (holding != 0) begin
      holding--;
      withheld = withheld + int'(give);
      out_credit <= 1'b0;
    end else if (give) begin
      out_credit <= 1'b1;
    end else if (withheld != 0) begin
      withheld--;
      out_credit <= 1'b1;
    end else begin
      out_credit <= 1'b0;
    end

    // The partition registers its reset at the pin, so outputs stop two cycles after rst_n
    if (!rst_n && reset_history == 2'b00 && (out_valid || in_credit)) begin
      $display("BENCH FAIL output or credit in reset at cycle %0d", cycle);
      errors++;
    end
    reset_history <= {reset_history[0], rst_n};

    if (rst_n && out_valid) begin
      if (received >= output_count) begin
        $display("BENCH FAIL extra output %0d: %04x", received, out_sample);
        errors++;
      end else if (out_sample !== expected[received]) begin
        if (errors < 20) begin
          $display("mismatch at output %0d (block %0d row %0d col %0d): expected %04x, got %04x",
                   received, received / 64, (received / 8) % 8, received % 8,
                   expected[received], out_sample);
        end
        errors++;
      end
      received++;
      last_output_cycle = cycle;
      if (received % 1024 == 0) begin
        $display("plane_tb: %0d of %0d outputs at cycle %0d", received, output_count, cycle);
      end
    end
  end

  task automatic load_case(input string dir);
    int file;
    int got;
    file = $fopen({dir, "/counts.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s/counts.txt", dir);
      $finish;
    end
    got = $fscanf(file, "%d %d %d %d", input_count, tile_count, output_count, reload_at);
    $fclose(file);
    $readmemh({dir, "/in.hex"}, inputs);
    $readmemh({dir, "/scale.hex"}, scales);
    $readmemh({dir, "/profile.hex"}, profile);
    $readmemh({dir, "/profile2.hex"}, second_profile);
    $readmemh({dir, "/out.hex"}, expected);
  endtask

  // Write a whole profile in load mode
  task automatic load_profile(input logic [23:0] values [64]);
    logic [23:0] status;
    ring_write(8'h03, 24'd1);
    status = 24'd0;
    for (int poll = 0; poll < 100 && status[0] !== 1'b1; poll++) begin
      fetch_status(status);
    end
    if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
      $display("BENCH FAIL load mode not active: status %06x", status);
      errors++;
    end
    for (int entry = 0; entry < 64; entry++) begin
      ring_write(8'h40 + 8'(entry), values[entry]);
    end
    ring_write(8'h0A, 24'h000040 | 24'd17);
    ring_read(8'h0B, status);
    if (status !== values[17]) begin
      $display("BENCH FAIL profile entry 17 reads %06x, expected %06x", status, values[17]);
      errors++;
    end
    ring_write(8'h03, 24'd0);
    fetch_status(status);
    if (status[0] !== 1'b0) begin
      $display("BENCH FAIL load mode still active: status %06x", status);
      errors++;
    end
  endtask

  // Profile write while tiles stream: refused, sticky until cleared
  task automatic refused_write();
    logic [23:0] status;
    repeat (3000) @(posedge clk);
    $display("plane_tb: profile write while streaming");
    ring_write(8'h45, 24'h1FFFFF);
    fetch_status(status);
    if (status[2:0] !== 3'b110) begin
      $display("BENCH FAIL status %06x after a refused write, expected refused and busy", status);
      errors++;
    end
    ring_write(8'h0A, 24'h000040 | 24'd5);
    ring_read(8'h0B, status);
    if (status !== profile[5]) begin
      $display("BENCH FAIL entry 5 reads %06x while streaming, expected %06x", status, profile[5]);
      errors++;
    end
    ring_write(8'h0A, 24'd1);
    ring_read(8'h0B, status);
    if (status[2] !== 1'b1) begin
      $display("BENCH FAIL clearing fetch returned %06x", status);
      errors++;
    end
    fetch_status(status);
    if (status[2] !== 1'b0) begin
      $display("BENCH FAIL refused bit not cleared: status %06x", status);
      errors++;
    end
  endtask

  // Main reset in mid-traffic, then a new stream in the first cycle after it
  task automatic main_reset();
    repeat ($urandom_range(60, 0)) @(posedge clk);
    $display("plane_tb: main reset at cycle %0d after %0d outputs", cycle, received);
    rst_request <= 1'b0;
    repeat (12) @(posedge clk);
    load_case(second_case);
    received        = 0;
    credits         = 16;
    credit_line     = '0;
    out_credit_line = '0;
    withheld        = 0;
    holding         = 0;
    next_scale      = 0;
    for (int tile = 0; tile < MAX_TILES; tile++) scale_due[tile] = 0;
    rst_request <= 1'b1;
    @(posedge clk);
  endtask

  // Main sequence
  initial begin
    logic [23:0] status;

    if (!$value$plusargs("test=%s", test)) test = "stream";
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/rtl_plane/vec/stream";
    if (!$value$plusargs("case2=%s", second_case)) second_case = case_dir;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 5000;
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if (!$value$plusargs("hold=%d", hold)) hold = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    load_case(case_dir);
    $display("plane_tb: test %s, case %s, %0d samples, %0d tiles, %0d outputs, gaps %0d, hold %0d",
             test, case_dir, input_count, tile_count, output_count, gaps, hold);

    // Reset both domains
    repeat (20) @(posedge clk);
    rst_request <= 1'b1;
    @(posedge ring_clk);
    ring_rst_request <= 1'b1;
    repeat (4) @(posedge ring_clk);

    // Load the profile
    $display("plane_tb: loading the profile");
    load_profile(profile);

    // Stream every tile, then wait for the last band
    $display("plane_tb: streaming");
    if (test == "profile") begin
      fork
        stream(0, reload_at * 256);
        refused_write();
      join
      $display("plane_tb: new profile before tile %0d", reload_at);
      load_profile(second_profile);
      stream(reload_at * 256, input_count);
    end else if (test == "reset") begin
      stream(0, reset_at);
      main_reset();
      stream(0, input_count);
    end else if (test == "idle_reset") begin
      stream(0, input_count);
      while (received < output_count) @(posedge clk);
      repeat (500) @(posedge clk);
      main_reset();
      stream(0, input_count);
    end else begin
      stream(0, input_count);
    end
    $display("plane_tb: input done at cycle %0d, %0d credit stalls", cycle, credit_stalls);
    while (received < output_count) @(posedge clk);
    repeat (3000) @(posedge clk);

    $display("FIGURE samples_per_kcycle %0d", (1000 * longint'(input_count)) / (last_cycle - first_cycle + 1));
    $display("FIGURE last_output_after_last_input %0d", last_output_cycle - last_cycle);
    if (received != output_count) begin
      $display("BENCH FAIL %0d outputs, expected %0d", received, output_count);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
