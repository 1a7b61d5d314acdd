// Output reassembly buffers

module sdn_top_reassembly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // finished samples from the lanes
  input  logic [3:0]  result_valid,
  input  logic [63:0] result,

  // output link
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  // one credit to every partition
  output logic        pop
);

  logic [3:0]  write_pointer [4];
  logic [3:0]  read_pointer  [4];
  logic [4:0]  fill          [4];
  logic [15:0] entry         [4][16];
  logic [3:0]  filled;
  logic [63:0] head;

  // Send a quad when every lane holds a sample
  assign pop = (&filled) & (!out_valid | out_ready);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    assign filled[lane] = fill[lane] != 5'd0;
    assign head[lane*16 +: 16] = entry[lane][read_pointer[lane]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[lane] <= 4'd0;
        read_pointer[lane]  <= 4'd0;
        fill[lane]          <= 5'd0;
      end else begin
        write_pointer[lane] <= write_pointer[lane] + {3'd0, result_valid[lane]};
        read_pointer[lane]  <= read_pointer[lane] + {3'd0, pop};
        fill[lane]          <= fill[lane] + {4'd0, result_valid[lane]} - {4'd0, pop};
      end
    end

    // Gate each entry by its own write
    for (genvar index = 0; index < 16; index++) begin : g_entry
      logic        entry_clock;
      logic [15:0] stored;

      sdn_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((result_valid[lane] & (write_pointer[lane] == 4'(index))) | !rst_n),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= result[lane*16 +: 16];
      end

      assign entry[lane][index] = stored;
    end

  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop | (out_valid & !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= head;
    end
  end

endmodule
