// Register FIFO

module sdn_plane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  parameter bit REGISTERED_HEAD = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int AW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [AW-1:0]    write_ptr;
  logic [AW-1:0]    read_ptr;
  logic [AW:0]      count;

  // Store pushed entries
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

  // Move pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count     <= count + 1'b1;
        not_empty <= 1'b1;
      end else if (pop && !push) begin
        count     <= count - 1'b1;
        not_empty <= (count != (AW+1)'(1));
      end
    end
  end

  // Keep a copy of the head in a register, so that a pop decided late in the cycle
  // only selects between values that are ready
  if (REGISTERED_HEAD) begin : g_registered_head
    logic [AW-1:0]    next_ptr;
    logic [WIDTH-1:0] head_copy;

    assign next_ptr = read_ptr + 1'b1;

    always_ff @(posedge clk) begin
      if (pop) begin
        head_copy <= (count == (AW+1)'(1)) ? push_data : entries[next_ptr];
      end else if (count == '0) begin
        head_copy <= push_data;
      end
    end

    assign head = head_copy;
  end else begin : g_plain_head
    assign head = entries[read_ptr];
  end

endmodule
