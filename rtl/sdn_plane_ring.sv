// Partition ring station and registers

module sdn_plane_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [7:0]  cmd_addr,
  output logic [23:0] cmd_data,
  input  logic        cmd_done,
  input  logic [23:0] cmd_rdata
);

  localparam logic [1:0] KIND_PROFILE = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_FETCH = 2'd2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LOAD = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h09;
  localparam logic [7:0] ADDR_FETCH = 8'h0A;
  localparam logic [7:0] ADDR_FETCHED = 8'h0B;

  localparam int FETCHED_WIDTH = 21;

  logic                     busy;
  logic                     write_valid;
  logic [7:0]               write_addr;
  logic [23:0]              write_data;
  logic                     read_valid;
  logic [7:0]               read_addr;
  logic [23:0]              read_data;
  logic                     profile_write;
  logic                     start;
  logic [1:0]               start_kind;
  logic [33:0]              held;
  logic                     complete;
  logic [23:0]              reply;
  logic [33:0]              command;
  logic [FETCHED_WIDTH-1:0] fetched;
  logic                     fresh;

  sdn_ring_station #(
    .BROADCAST (1'b1)
  ) u_station (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .station     ({1'b0, part_id} + 3'd1),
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

  // Select the writes that cross
  assign profile_write = (write_addr[7:6] == 2'b01);

  always_comb begin
    start_kind = KIND_PROFILE;
    if (write_addr == ADDR_LOAD) begin
      start_kind = KIND_LOAD;
    end else if (write_addr == ADDR_FETCH) begin
      start_kind = KIND_FETCH;
    end
  end

  assign start = write_valid && (profile_write || write_addr == ADDR_LOAD || write_addr == ADDR_FETCH);

  sdn_cdc_handshake #(
    .WIDTH       (34),
    .REPLY_WIDTH (24)
  ) u_crossing (
    .src_clk      (ring_clk),
    .src_rst_n    (ring_rst_n),
    .src_start    (start),
    .src_data     ({start_kind, write_addr, write_data}),
    .src_busy     (busy),
    .src_held     (held),
    .src_complete (complete),
    .src_reply    (reply),
    .dst_clk      (clk),
    .dst_rst_n    (rst_n),
    .dst_valid    (cmd_valid),
    .dst_data     (command),
    .dst_done     (cmd_done),
    .dst_reply    (cmd_rdata)
  );

  assign cmd_kind = command[33:32];
  assign cmd_addr = command[31:24];
  assign cmd_data = command[23:0];

  // Keep the fetched value and its fresh flag
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fetched <= '0;
      fresh <= 1'b0;
    end else if (complete && held[33:32] == KIND_FETCH) begin
      fetched <= reply[FETCHED_WIDTH-1:0];
      fresh <= 1'b1;
    end else if (start && start_kind == KIND_FETCH) begin
      fresh <= 1'b0;
    end else if (read_valid && read_addr == ADDR_FETCHED) begin
      fresh <= 1'b0;
    end
  end

  // Read registers
  always_comb begin
    case (read_addr)
      ADDR_ID:      read_data = 24'h5D5000 + {22'd0, part_id};
      ADDR_STATUS:  read_data = {22'd0, fresh, busy};
      ADDR_FETCHED: read_data = {{(24 - FETCHED_WIDTH){1'b0}}, fetched};
      default:      read_data = 24'd0;
    endcase
  end

endmodule
