// Input buffer and tile admission

module sdn_inbuf #(
  parameter int FLUSH_ROWS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // samples from the port registers
  input  logic        in_valid,
  input  logic [15:0] in_sample,
  input  logic        in_tile_start,
  input  logic        in_stripe_start,
  output logic        credit,

  // admission controls
  input  logic        hold,
  input  logic        drained_valid,
  input  logic        drained_bank,
  input  logic [3:0]  drained_block,

  // tile descriptor: first row of its stripe, tile row parity, tile column
  output logic        tile_enter,
  output logic [6:0]  tile_descriptor,

  // samples to the analysis window
  output logic        window_valid,
  output logic [15:0] window_sample,
  output logic [3:0]  window_y,
  output logic [3:0]  window_x,
  output logic        window_real
);

  logic [17:0] head;
  logic        head_valid;
  logic        head_stripe_start;
  logic        head_tile_start;
  logic        take;

  logic        in_tile;
  logic [7:0]  position;
  logic        row_zero;
  logic        row_parity;
  logic [4:0]  column;

  logic        next_row_zero;
  logic        next_row_parity;
  logic [4:0]  next_column;
  logic        block_free;
  logic        free_after;
  logic        free_stripe;
  logic        start;

  logic [1:0][15:0] undrained;
  logic [1:0]  owed;
  logic [3:0]  idle_cycles;
  logic        flushing;
  logic [3:0]  flush_position;
  logic        flush_start;

  // Buffer the samples
  sdn_plane_fifo #(
    .WIDTH           (18),
    .DEPTH           (16),
    .REGISTERED_HEAD (1'b1)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid),
    .push_data ({in_stripe_start, in_tile_start, in_sample}),
    .pop       (take),
    .head      (head),
    .not_empty (head_valid)
  );

  assign head_stripe_start = head[17];
  assign head_tile_start   = head[16];

  // Place the next tile in its stripe
  always_comb begin
    if (head_stripe_start) begin
      next_row_zero   = 1'b1;
      next_row_parity = 1'b0;
      next_column     = 5'd0;
    end else if (column == 5'd16) begin
      next_row_zero   = 1'b0;
      next_row_parity = ~row_parity;
      next_column     = 5'd0;
    end else begin
      next_row_zero   = row_zero;
      next_row_parity = row_parity;
      next_column     = column + 5'd1;
    end
  end

  // Admit a tile only when the bank words of its first contribution are drained. Both
  // candidates are looked up a cycle ahead to keep the scoreboard off the FIFO head path;
  // a bit set by a start concerns the other bank, and a stale clear only delays a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_after  <= 1'b0;
      free_stripe <= 1'b0;
    end else begin
      free_stripe <= ~undrained[0][0];
      if (column == 5'd16) begin
        free_after <= ~undrained[~row_parity][0];
      end else if (column == 5'd15) begin
        free_after <= 1'b1;
      end else begin
        free_after <= ~undrained[row_parity][column[3:0] + 4'd1];
      end
    end
  end

  assign block_free = head_stripe_start ? free_stripe : free_after;
  assign start      = ~in_tile & ~flushing & head_valid & head_tile_start & block_free & ~hold;
  assign take       = (in_tile & head_valid) | start;

  // Start flush rows after 16 idle cycles at a tile boundary, so that a short gap inserts none
  assign flush_start = ~in_tile & ~flushing & ~start & (owed != 2'd0) & (idle_cycles == 4'd15);

  // Track the tile and its position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tile    <= 1'b0;
      position   <= 8'd0;
      row_zero   <= 1'b1;
      row_parity <= 1'b1;
      column     <= 5'd16;
    end else begin
      if (start) begin
        in_tile    <= 1'b1;
        row_zero   <= next_row_zero;
        row_parity <= next_row_parity;
        column     <= next_column;
      end else if (take && position == 8'd255) begin
        in_tile <= 1'b0;
      end
      if (take) begin
        position <= position + 8'd1;
      end
    end
  end

  // Mark the block that a tile finishes, clear it once drained. A tile that finishes one
  // follows its left neighbour in the same tile row, so the block is the current column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undrained <= '0;
    end else begin
      if (drained_valid) begin
        undrained[drained_bank][drained_block] <= 1'b0;
      end
      if (start && !head_stripe_start && !row_zero && column != 5'd16) begin
        undrained[~row_parity][column[3:0]] <= 1'b1;
      end
    end
  end

  // Count flush rows owed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed           <= 2'd0;
      flushing       <= 1'b0;
      flush_position <= 4'd0;
    end else begin
      if (take && position == 8'd255) begin
        owed <= 2'(FLUSH_ROWS);
      end else if (flushing && flush_position == 4'd15) begin
        owed <= owed - 2'd1;
      end

      if (flush_start) begin
        flushing <= 1'b1;
      end else if (flush_position == 4'd15) begin
        flushing <= 1'b0;
      end
      if (flushing) begin
        flush_position <= flush_position + 4'd1;
      end
    end
  end

  // Count idle cycles at a boundary; no flush is owed before the first tile clears the count
  always_ff @(posedge clk) begin
    if (in_tile || start) begin
      idle_cycles <= 4'd0;
    end else if (idle_cycles != 4'd15) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  // Register the window inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_real  <= 1'b0;
    end else begin
      window_valid <= take | flushing;
      window_real  <= take;
    end
  end

  // Load the sample every cycle; the window ignores it in flush rows
  always_ff @(posedge clk) begin
    window_sample <= head[15:0];
    window_y      <= position[7:4];
    window_x      <= position[3:0];
  end

  assign credit          = take;
  assign tile_enter      = start;
  assign tile_descriptor = {next_row_zero, next_row_parity, next_column};

endmodule
