// SRAM wrapper unit bench

`timescale 1ns/1ps

module ring_sram_tb;

  logic        clk = 1'b0;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [33:0] rdata_34;
  logic [63:0] rdata_64;
  logic [20:0] rdata_21;
  logic [63:0] shadow_34 [256];
  logic [63:0] shadow_64 [256];
  logic [63:0] shadow_21 [64];
  logic [63:0] expect_34;
  logic [63:0] expect_64;
  logic [63:0] expect_21;
  logic [255:0] written_wide;
  logic [63:0]  written_narrow;
  bit          check_wide;
  bit          check_narrow;
  int          errors = 0;
  int          reads = 0;

  always #0.4545 clk = ~clk;

  sdn_sram_256x34 u_sram_34 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[33:0]),
    .rdata (rdata_34)
  );

  sdn_sram_256x64 u_sram_64 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_64)
  );

  sdn_sram_64x21 u_sram_21 (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr[5:0]),
    .wdata (wdata[20:0]),
    .rdata (rdata_21)
  );

  // Drive on the falling edge, check after the rising one
  task automatic step(input logic chip_enable, input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce = chip_enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #0.1;
    if (chip_enable) begin
      expect_34 = shadow_34[address];
      expect_64 = shadow_64[address];
      expect_21 = shadow_21[address[5:0]];
      check_wide = written_wide[address];
      check_narrow = written_narrow[address[5:0]];
      if (write) begin
        shadow_34[address] = data & 64'h3_FFFF_FFFF;
        shadow_64[address] = data;
        shadow_21[address[5:0]] = data & 64'h1F_FFFF;
        written_wide[address] = 1'b1;
        written_narrow[address[5:0]] = 1'b1;
      end
    end
    if (check_wide && (rdata_34 !== expect_34[33:0] || rdata_64 !== expect_64)) begin
      errors++;
      if (errors < 5) $display("ring_sram: address %0d read %h %h expected %h %h", address, rdata_34, rdata_64, expect_34[33:0], expect_64);
    end
    if (check_narrow && rdata_21 !== expect_21[20:0]) begin
      errors++;
      if (errors < 5) $display("ring_sram: narrow address %0d read %h expected %h", address[5:0], rdata_21, expect_21[20:0]);
    end
    if (chip_enable && !write) begin
      reads++;
    end
  endtask

  initial begin
    written_wide = '0;
    written_narrow = '0;
    check_wide = 1'b0;
    check_narrow = 1'b0;

    $display("ring_sram: fill every word");
    for (int a = 0; a < 256; a++) begin
      step(1'b1, 1'b1, 8'(a), {$urandom, $urandom});
    end

    $display("ring_sram: random reads, writes and idle cycles");
    for (int i = 0; i < 3000; i++) begin
      step($urandom_range(0, 3) != 0, $urandom_range(0, 1) != 0, 8'($urandom), {$urandom, $urandom});
    end

    $display("ring_sram: %0d reads, %0d mismatches", reads, errors);
    if (errors == 0 && reads > 500) begin
      $display("ring_sram: PASS");
    end else begin
      $display("ring_sram: FAIL");
    end
    $finish;
  end

endmodule
