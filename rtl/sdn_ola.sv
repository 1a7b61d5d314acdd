// Overlap-add banks

module sdn_ola (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // windowed samples in raster order
  input  logic        in_valid,
  input  logic [15:0] in_sample,

  // descriptor of the tile at the head of the queue
  input  logic [6:0]  tile_descriptor,
  output logic        tile_done,

  // block finished by the tile that just ended
  output logic        finished_valid,
  output logic        finished_bank,
  output logic [3:0]  finished_block,

  // drain read port, lower priority
  input  logic        drain_request,
  input  logic        drain_bank,
  input  logic [7:0]  drain_addr,
  output logic        drain_grant,
  output logic [1:0][63:0] drain_rdata
);

  logic        row_zero;
  logic        row_parity;
  logic [4:0]  column;

  logic        gather_enable;
  logic        gather_clk;
  logic [7:0]  position;
  logic [47:0] gather;
  logic        group_done;
  logic        upper;
  logic        left;
  logic        discard;
  logic [5:0]  word_column;

  logic        pipe_enable;
  logic        pipe_clk;
  logic        group_clk;
  logic        read_clk;
  logic        sum_clk;
  logic [3:0]  stage;
  logic [63:0] group_word;
  logic [7:0]  group_addr;
  logic        group_bank;
  logic        group_plain;
  logic        group_keep;
  logic [63:0] read_word;
  logic [63:0] sum_word;

  logic        ola_read;
  logic        ola_write;
  logic        sram_ce [2];
  logic        sram_we [2];
  logic [7:0]  sram_addr [2];
  logic [1:0][63:0] sram_rdata;

  assign {row_zero, row_parity, column} = tile_descriptor;

  // Gather four samples of a row
  assign group_done    = in_valid & (position[1:0] == 2'd3);
  assign gather_enable = in_valid | ~rst_n;

  sdn_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_enable),
    .test_enable (scan_en),
    .gclk        (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else begin
      position <= position + 8'd1;
    end
  end

  always_ff @(posedge gather_clk) begin
    case (position[1:0])
      2'd0:    gather[15:0]  <= in_sample;
      2'd1:    gather[31:16] <= in_sample;
      2'd2:    gather[47:32] <= in_sample;
      default: ;
    endcase
  end

  // Place the group: upper half goes to the band above, first contribution is the lower right
  assign upper       = ~position[7];
  assign left        = ~position[3];
  assign discard     = (upper & row_zero) | (left & column == 5'd0) | (~left & column == 5'd16);
  assign word_column = {column, 1'b0} + 6'(position[3:2]) - 6'd2;

  // Read, register, add and write, four cycles a group
  assign pipe_enable = group_done | (stage != 4'd0) | ~rst_n;

  sdn_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stage <= 4'd0;
    end else begin
      stage <= {stage[2:0], group_done};
    end
  end

  // Clock the wide registers only in the cycle that loads them
  sdn_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_done),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  sdn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  sdn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge group_clk) begin
    group_word  <= {in_sample, gather};
    group_addr  <= {position[6:4], word_column[4:0]};
    group_bank  <= row_parity ^ upper;
    group_plain <= ~upper & ~left;
    group_keep  <= ~discard;
  end

  assign ola_read  = stage[0] & group_keep & ~group_plain;
  assign ola_write = stage[3] & group_keep;

  always_ff @(posedge read_clk) begin
    read_word <= sram_rdata[group_bank];
  end

  // Add with saturation at full scale
  function automatic logic [15:0] add_saturate(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[16] ? 16'hFFFF : total[15:0];
  endfunction

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (group_plain) begin
        sum_word[16*lane +: 16] <= group_word[16*lane +: 16];
      end else begin
        sum_word[16*lane +: 16] <= add_saturate(group_word[16*lane +: 16],
                                                read_word[16*lane +: 16]);
      end
    end
  end

  // Share each bank port, the group first
  assign drain_grant = drain_request & ~((ola_read | ola_write) & group_bank == drain_bank);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if ((ola_read || ola_write) && group_bank == 1'(b)) begin
        sram_ce[b]   = 1'b1;
        sram_we[b]   = ola_write;
        sram_addr[b] = group_addr;
      end else begin
        sram_ce[b]   = drain_request & drain_bank == 1'(b);
        sram_we[b]   = 1'b0;
        sram_addr[b] = drain_addr;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sdn_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sum_word),
      .rdata (sram_rdata[b])
    );
  end

  assign drain_rdata = sram_rdata;

  // End the tile at its last group; a tile below the first row finishes its upper-left block
  assign tile_done = group_done & (position == 8'd255);

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      finished_valid <= 1'b0;
    end else begin
      finished_valid <= group_done & (position == 8'd255) & ~row_zero & (column != 5'd0);
    end
  end

  always_ff @(posedge pipe_clk) begin
    finished_bank  <= ~row_parity;
    finished_block <= 4'(column - 5'd1);
  end

endmodule
