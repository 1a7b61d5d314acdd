// Configuration ring station

module sdn_ring_station #(
  parameter bit BROADCAST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  station,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  input  logic        busy,
  output logic        write_valid,
  output logic [7:0]  write_addr,
  output logic [23:0] write_data,
  output logic        read_valid,
  output logic [7:0]  read_addr,
  input  logic [23:0] read_data
);

  localparam logic [2:0] LAST_BYTE = 3'd4;
  localparam logic [2:0] ALL_PARTITIONS = 3'd7;

  logic [2:0]  position;
  logic        armed;
  logic        header;
  logic        header_write;
  logic        header_match;
  logic        header_broadcast;
  logic        write_addressed;
  logic        refuse;
  logic        write_accepted;
  logic        read_hit;
  logic [7:0]  address;
  logic [15:0] data_upper;
  logic [23:0] reply;
  logic        forward_valid;
  logic [7:0]  forward_data;
  logic [7:0]  next_byte;

  // Decode the header
  assign header = (position == 3'd0);
  assign header_write = in_data[4];
  assign header_match = (in_data[7:5] == station);
  assign header_broadcast = BROADCAST && (in_data[7:5] == ALL_PARTITIONS);
  assign write_addressed = header_write && (header_match || header_broadcast);
  assign refuse = armed && write_addressed && busy;

  // Arm at an idle input. A station released inside a stream must not take a
  // data byte as a header, so it waits for the stream's first idle cycle,
  // which also restarts the byte count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= !in_valid;
    end else if (!in_valid) begin
      armed <= 1'b1;
    end
  end

  // Count bytes, restarting at a gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 3'd0;
    end else if (!in_valid || position == LAST_BYTE) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // Keep the header's verdict for the rest of the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_accepted <= 1'b0;
      read_hit <= 1'b0;
    end else if (in_valid && header) begin
      write_accepted <= armed && write_addressed && !busy;
      read_hit <= armed && !header_write && header_match;
    end
  end

  // Collect address and data
  always_ff @(posedge clk) begin
    if (in_valid && position == 3'd1) begin
      address <= in_data;
    end
    if (in_valid && position == 3'd2) begin
      data_upper[15:8] <= in_data;
    end
    if (in_valid && position == 3'd3) begin
      data_upper[7:0] <= in_data;
    end
  end

  // Execute a write as its last byte arrives
  assign write_valid = in_valid && position == LAST_BYTE && write_accepted;
  assign write_addr = address;
  assign write_data = {data_upper, in_data};

  // Capture the read value with the address byte
  assign read_valid = in_valid && position == 3'd1 && read_hit;
  assign read_addr = in_data;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      reply <= read_data;
    end
  end

  // Choose the byte to forward. Pass it unchanged in reset, because on the
  // first reset edge read_hit and busy still hold their values from before.
  always_comb begin
    next_byte = in_data;
    if (rst_n) begin
      if (header) begin
        next_byte[3] = in_data[3] | refuse;
      end else if (read_hit && position == 3'd2) begin
        next_byte = reply[23:16];
      end else if (read_hit && position == 3'd3) begin
        next_byte = reply[15:8];
      end else if (read_hit && position == LAST_BYTE) begin
        next_byte = reply[7:0];
      end
    end
  end

  // Forward one cycle later, in reset too. A reset here would put a gap into
  // the stream that the next station takes as the end of a packet. The top
  // gates its ring port with the synchronizer instead.
  always_ff @(posedge clk) begin
    forward_valid <= in_valid;
    forward_data <= next_byte;
  end

  assign out_valid = forward_valid;
  assign out_data = forward_data;

endmodule
