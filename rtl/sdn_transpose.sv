// Ping-pong transpose

module sdn_transpose #(
  parameter int W               = 17,
  parameter int FLUSH_FRAMES    = 2,
  parameter bit READ_TRANSPOSED = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_adv,
  input  logic         in_real,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,

  output logic         out_adv,
  output logic         out_real,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  logic        write;
  logic        write_enable;
  logic        write_clk;
  logic [7:0]  write_count;
  logic        write_select;
  logic [1:0]  write_done;
  logic [7:0]  write_addr;

  logic        read_enable;
  logic        read_clk;
  logic        data_clk;
  logic        reading;
  logic        flushing;
  logic [7:0]  read_count;
  logic        read_select;
  logic [1:0]  read_done;
  logic [7:0]  read_addr;
  logic [2:0]  owed;
  logic [1:0]  full;
  logic        free;
  logic        empty_frame;
  logic        write_busy;
  logic        last_read;
  logic        last_flush;
  logic        start_read;
  logic        start_flush;
  logic        read;
  logic        stage_valid;
  logic        stage_real;
  logic        stage_select;

  logic        sram_ce [2];
  logic        sram_we [2];
  logic [7:0]  sram_addr [2];
  logic [33:0] sram_wdata;
  logic [33:0] sram_rdata [2];
  logic [33:0] read_word;

  // Writer
  assign write        = in_adv & in_real;
  assign write_enable = write | ~rst_n;
  assign write_busy   = (write_count != 8'd0);
  assign write_addr   = READ_TRANSPOSED ? write_count : {write_count[3:0], write_count[7:4]};
  assign sram_wdata   = {{(34 - 2 * W){1'b0}}, in_im, in_re};

  sdn_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_count  <= 8'd0;
      write_select <= 1'b0;
      write_done   <= 2'b00;
    end else if (write) begin
      write_count <= write_count + 8'd1;
      if (write_count == 8'd255) begin
        write_select             <= ~write_select;
        write_done[write_select] <= ~write_done[write_select];
      end
    end
  end

  // Reader: a whole tile, or whole empty frames once the writer is idle. The writer never
  // meets a full buffer, because a tile takes at least 256 cycles to write, a full buffer is
  // read from the next cycle on, and empty frames only start while no tile is being written.
  assign full        = write_done ^ read_done;
  assign free        = ~reading & ~flushing;
  assign start_read  = free & full[read_select];
  assign start_flush = free & ~full[read_select] & (owed != 3'd0) & ~write_busy;
  assign read        = reading | start_read;
  assign empty_frame = flushing | start_flush;
  assign last_read   = read & (read_count == 8'd255);
  assign last_flush  = empty_frame & (read_count[3:0] == 4'd15);
  assign read_addr   = READ_TRANSPOSED ? {read_count[3:0], read_count[7:4]} : read_count;
  assign read_enable = read | empty_frame | stage_valid | out_adv | ~rst_n;

  sdn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      flushing    <= 1'b0;
      read_count  <= 8'd0;
      read_select <= 1'b0;
      read_done   <= 2'b00;
      owed        <= 3'd0;
    end else begin
      reading  <= read & ~last_read;
      flushing <= empty_frame & ~last_flush;

      if (last_flush) begin
        read_count <= 8'd0;
      end else if (read || empty_frame) begin
        read_count <= read_count + 8'd1;
      end

      if (last_read) begin
        read_select            <= ~read_select;
        read_done[read_select] <= ~read_done[read_select];
      end

      if (last_read) begin
        owed <= 3'(FLUSH_FRAMES);
      end else if (last_flush) begin
        owed <= owed - 3'd1;
      end
    end
  end

  // Port per buffer: the writer and reader never share one
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sram_ce[b]   = (write & write_select == 1'(b)) | (read & read_select == 1'(b));
      sram_we[b]   = write & write_select == 1'(b);
      sram_addr[b] = sram_we[b] ? write_addr : read_addr;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sdn_sram_256x34 u_sram (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata),
      .rdata (sram_rdata[b])
    );
  end

  // Register the SRAM output
  assign read_word = sram_rdata[stage_select];

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_real   <= 1'b0;
      stage_select <= 1'b0;
      out_adv      <= 1'b0;
      out_real     <= 1'b0;
    end else begin
      stage_valid  <= read | empty_frame;
      stage_real   <= read;
      stage_select <= read_select;
      out_adv      <= stage_valid;
      out_real     <= stage_real;
    end
  end

  sdn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage_real),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_re <= read_word[W-1:0];
    out_im <= read_word[2*W-1:W];
  end

endmodule
