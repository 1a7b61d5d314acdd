// Reset synchronizers and distribution

module sdn_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,

  // main domain
  output logic       main_sync_n,
  output logic       top_rst_n,
  output logic [3:0] plane_rst_n,

  // ring domain
  output logic       ring_sync_n,
  output logic       top_ring_rst_n,
  output logic [3:0] plane_ring_rst_n
);

  logic main_stage;

  sdn_reset_sync u_main_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (main_sync_n)
  );

  sdn_reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_sync_n)
  );

  // Pipe the main reset through two stages, the second one for each
  // destination, so that the top and all four partitions leave reset on the
  // same edge
  always_ff @(posedge clk) begin
    main_stage  <= main_sync_n;
    top_rst_n   <= main_stage;
    plane_rst_n <= {4{main_stage}};
  end

  // The ring has no flow control, so a byte sent on the first ring edge after
  // the synchronizer releases must find every station out of reset. Its
  // reset therefore goes to all stations without pipeline stages, which the
  // 5 ns period allows.
  assign top_ring_rst_n   = ring_sync_n;
  assign plane_ring_rst_n = {4{ring_sync_n}};

endmodule
