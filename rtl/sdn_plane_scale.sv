// Tile scales at the gain

module sdn_plane_scale #(
  parameter int SKIP = 21
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // scales from the port registers, in tile order
  input  logic        scale_valid,
  input  logic [15:0] scale_value,

  // bins from the column FFT into the gain
  input  logic        column_adv,
  input  logic        bin_real,
  output logic        bin_valid,
  output logic [3:0]  bin_p,
  output logic [3:0]  bin_q,
  output logic        bin_last,
  output logic [15:0] bin_scale
);

  logic        enable;
  logic        gclk;
  logic [5:0]  skipped;
  logic [7:0]  count;
  logic        first;
  logic [15:0] queue_head;
  logic [15:0] current;
  logic        take;

  assign enable = column_adv | scale_valid | ~rst_n;

  sdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Drop the column FFT's first outputs after reset, which hold no sample, so that its frames
  // line up with the frame count of the inverse column FFT behind the gain
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      skipped <= 6'd0;
    end else if (column_adv && skipped != 6'(SKIP)) begin
      skipped <= skipped + 6'd1;
    end
  end

  assign bin_valid = column_adv & (skipped == 6'(SKIP));

  // Queue two scales ahead of the tile at the gain
  sdn_plane_fifo #(
    .WIDTH (16),
    .DEPTH (2)
  ) u_queue (
    .clk       (gclk),
    .rst_n     (rst_n),
    .push      (scale_valid),
    .push_data (scale_value),
    .pop       (take),
    .head      (queue_head),
    .not_empty ()
  );

  // Count the real bins of a tile, column by column
  assign first = (count == 8'd0);
  assign take  = bin_valid & bin_real & first;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (bin_valid && bin_real) begin
      count <= count + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      current <= queue_head;
    end
  end

  // Show the next tile's scale from the queue until its first bin arrives
  assign bin_scale = first ? queue_head : current;
  assign bin_p     = count[7:4];
  assign bin_q     = count[3:0];
  assign bin_last  = (count == 8'd255);

endmodule
