// Top ring station and registers

module sdn_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        commit_valid,
  output logic [64:0] commit_data,
  input  logic        commit_done,
  output logic        fetch_valid,
  output logic [23:0] fetch_data,
  input  logic        fetch_done,
  input  logic [23:0] fetch_rdata
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STRENGTH0 = 8'h01;
  localparam logic [7:0] ADDR_STRENGTH1 = 8'h02;
  localparam logic [7:0] ADDR_STRENGTH2 = 8'h03;
  localparam logic [7:0] ADDR_STRENGTH3 = 8'h04;
  localparam logic [7:0] ADDR_CONTROL = 8'h05;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h09;
  localparam logic [7:0] ADDR_FETCH = 8'h0A;
  localparam logic [7:0] ADDR_FETCHED = 8'h0B;

  logic        busy;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [23:0] write_data;
  logic        read_valid;
  logic [7:0]  read_addr;
  logic [23:0] read_data;
  logic [15:0] strength [4];
  logic        enable;
  logic        commit_start;
  logic        fetch_start;
  logic [65:0] start_data;
  logic [65:0] held;
  logic        complete;
  logic [23:0] reply;
  logic [65:0] command;
  logic        command_valid;
  logic [3:0]  fetched;
  logic        fresh;

  sdn_ring_station #(
    .BROADCAST (1'b0)
  ) u_station (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .station     (3'd0),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .busy        (busy),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // Ring registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int plane = 0; plane < 4; plane++) begin
        strength[plane] <= 16'd0;
      end
      enable <= 1'b1;
    end else if (write_valid) begin
      for (int plane = 0; plane < 4; plane++) begin
        if (write_addr == ADDR_STRENGTH0 + 8'(plane)) begin
          strength[plane] <= write_data[15:0];
        end
      end
      if (write_addr == ADDR_CONTROL) begin
        enable <= write_data[0];
      end
    end
  end

  // Start a commit or a fetch, whose payload register is the held copy
  assign commit_start = write_valid && write_addr == ADDR_COMMIT;
  assign fetch_start = write_valid && write_addr == ADDR_FETCH;

  always_comb begin
    start_data = {1'b0, enable, strength[3], strength[2], strength[1], strength[0]};
    if (fetch_start) begin
      start_data = {1'b1, 41'd0, write_data};
    end
  end

  sdn_cdc_handshake #(
    .WIDTH       (66),
    .REPLY_WIDTH (24)
  ) u_crossing (
    .src_clk      (ring_clk),
    .src_rst_n    (ring_rst_n),
    .src_start    (commit_start || fetch_start),
    .src_data     (start_data),
    .src_busy     (busy),
    .src_held     (held),
    .src_complete (complete),
    .src_reply    (reply),
    .dst_clk      (clk),
    .dst_rst_n    (rst_n),
    .dst_valid    (command_valid),
    .dst_data     (command),
    .dst_done     (commit_done || fetch_done),
    .dst_reply    (fetch_rdata)
  );

  assign commit_valid = command_valid && !command[65];
  assign fetch_valid = command_valid && command[65];
  assign commit_data = command[64:0];
  assign fetch_data = command[23:0];

  // Keep the fetched status and its fresh flag
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fetched <= 4'd0;
      fresh <= 1'b0;
    end else if (complete && held[65]) begin
      fetched <= reply[3:0];
      fresh <= 1'b1;
    end else if (fetch_start) begin
      fresh <= 1'b0;
    end else if (read_valid && read_addr == ADDR_FETCHED) begin
      fresh <= 1'b0;
    end
  end

  // Read registers
  always_comb begin
    case (read_addr)
      ADDR_ID:        read_data = 24'h5D4E00;
      ADDR_STRENGTH0: read_data = {8'd0, strength[0]};
      ADDR_STRENGTH1: read_data = {8'd0, strength[1]};
      ADDR_STRENGTH2: read_data = {8'd0, strength[2]};
      ADDR_STRENGTH3: read_data = {8'd0, strength[3]};
      ADDR_CONTROL:   read_data = {23'd0, enable};
      ADDR_STATUS:    read_data = {22'd0, fresh, busy};
      ADDR_FETCHED:   read_data = {20'd0, fetched};
      default:        read_data = 24'd0;
    endcase
  end

endmodule
