// Four-phase request and acknowledge crossing

module sdn_cdc_handshake #(
  parameter int WIDTH = 8,
  parameter int REPLY_WIDTH = 8
) (
  input  logic                   src_clk,
  input  logic                   src_rst_n,
  input  logic                   src_start,
  input  logic [WIDTH-1:0]       src_data,
  output logic                   src_busy,
  output logic [WIDTH-1:0]       src_held,
  output logic                   src_complete,
  output logic [REPLY_WIDTH-1:0] src_reply,

  input  logic                   dst_clk,
  input  logic                   dst_rst_n,
  output logic                   dst_valid,
  output logic [WIDTH-1:0]       dst_data,
  input  logic                   dst_done,
  input  logic [REPLY_WIDTH-1:0] dst_reply
);

  logic                   request;
  logic                   request_sync;
  logic                   acknowledge;
  logic                   acknowledge_sync;
  logic [WIDTH-1:0]       payload;
  logic [REPLY_WIDTH-1:0] reply;

  // Source side

  // Start only from rest on both wires, so that a source reset never meets a late acknowledge
  assign src_busy = request || acknowledge_sync;
  assign src_complete = request && acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_start && !src_busy) begin
      request <= 1'b1;
    end else if (src_complete) begin
      request <= 1'b0;
    end
  end

  // The payload has no reset, because the destination may still read it for two cycles after a
  // source reset.
  always_ff @(posedge src_clk) begin
    if (src_start && !src_busy) begin
      payload <= src_data;
    end
  end

  assign src_held = payload;
  assign src_reply = reply;

  sdn_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Destination side

  sdn_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // A source reset withdraws a request that is not yet answered, so valid can fall without done.
  assign dst_valid = request_sync && !acknowledge;
  assign dst_data = payload;

  // Acknowledge at done, release when the request falls
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_valid && dst_done) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_valid && dst_done) begin
      reply <= dst_reply;
    end
  end

endmodule
