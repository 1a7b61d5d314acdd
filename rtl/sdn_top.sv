// Orthosie-SDN top level

module sdn_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [69:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // Resets
  logic       main_sync_n;
  logic       top_rst_n;
  logic [3:0] plane_rst_n;
  logic       ring_sync_n;
  logic       top_ring_rst_n;
  logic [3:0] plane_ring_rst_n;

  sdn_top_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .main_sync_n      (main_sync_n),
    .top_rst_n        (top_rst_n),
    .plane_rst_n      (plane_rst_n),
    .ring_sync_n      (ring_sync_n),
    .top_ring_rst_n   (top_ring_rst_n),
    .plane_ring_rst_n (plane_ring_rst_n)
  );

  // Ring station and crossing
  logic        station_out_valid;
  logic [7:0]  station_out_data;
  logic        commit_valid;
  logic [64:0] commit_data;
  logic        commit_done;
  logic        fetch_valid;
  logic [23:0] fetch_data;
  logic        fetch_done;
  logic [23:0] fetch_rdata;

  sdn_top_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (station_out_valid),
    .ring_out_data  (station_out_data),
    .commit_valid   (commit_valid),
    .commit_data    (commit_data),
    .commit_done    (commit_done),
    .fetch_valid    (fetch_valid),
    .fetch_data     (fetch_data),
    .fetch_done     (fetch_done),
    .fetch_rdata    (fetch_rdata)
  );

  // Configuration
  logic        config_load;
  logic        pending_valid;
  logic        pending_enable;
  logic        active_enable;
  logic [63:0] active_strength;
  logic        searching;
  logic        input_stopped;
  logic        marker_error;
  logic        clear_marker_error;

  sdn_top_config u_config (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .commit_valid       (commit_valid),
    .commit_data        (commit_data),
    .commit_done        (commit_done),
    .fetch_valid        (fetch_valid),
    .fetch_data         (fetch_data),
    .fetch_done         (fetch_done),
    .fetch_rdata        (fetch_rdata),
    .config_load        (config_load),
    .pending_valid      (pending_valid),
    .pending_enable     (pending_enable),
    .active_enable      (active_enable),
    .active_strength    (active_strength),
    .searching          (searching),
    .input_stopped      (input_stopped),
    .marker_error       (marker_error),
    .clear_marker_error (clear_marker_error)
  );

  // Input register and framing
  logic        ready;
  logic [3:0]  credit_return;
  logic        quad_valid;
  logic [63:0] quad_sample;
  logic [3:0]  quad_count;
  logic        quad_tile_start;
  logic        quad_stripe_start;
  logic        quad_tile_last;
  logic        tile_closing;

  sdn_top_frame u_frame (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (ready),
    .in_data            (in_data),
    .credit_return      (credit_return),
    .pending_valid      (pending_valid),
    .pending_enable     (pending_enable),
    .active_enable      (active_enable),
    .config_load        (config_load),
    .clear_marker_error (clear_marker_error),
    .status_searching   (searching),
    .input_stopped      (input_stopped),
    .marker_error       (marker_error),
    .quad_valid         (quad_valid),
    .quad_sample        (quad_sample),
    .quad_count         (quad_count),
    .quad_tile_start    (quad_tile_start),
    .quad_stripe_start  (quad_stripe_start),
    .quad_tile_last     (quad_tile_last),
    .tile_closing       (tile_closing)
  );

  // The synchronizer output falls at once, ahead of the piped reset
  assign in_ready = ready & main_sync_n;

  // Tile noise scale
  logic [3:0]  scale_valid;
  logic [15:0] scale_value;

  sdn_top_scale u_scale (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .quad_valid      (quad_valid),
    .quad_tile_start (quad_tile_start),
    .quad_tile_last  (quad_tile_last),
    .quad_count      (quad_count),
    .tile_closing    (tile_closing),
    .active_strength (active_strength),
    .scale_valid     (scale_valid),
    .scale_value     (scale_value)
  );

  // Reassembly and output register
  logic [3:0]  result_valid;
  logic [63:0] result;
  logic        pop;
  logic        output_valid;

  sdn_top_reassembly u_reassembly (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result       (result),
    .out_valid    (output_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .pop          (pop)
  );

  assign out_valid = output_valid & main_sync_n;

  // Partition pins
  logic        plane_in_valid        [4];
  logic [15:0] plane_in_sample       [4];
  logic        plane_in_tile_start   [4];
  logic        plane_in_stripe_start [4];
  logic        plane_scale_valid     [4];
  logic [15:0] plane_scale_value     [4];
  logic        plane_out_credit      [4];
  logic        plane_out_valid       [4];
  logic [15:0] plane_out_sample      [4];
  logic        plane_in_credit       [4];

  // Lane 0 buses
  sdn_top_lane u_lane_nw (
    .clk                   (clk),
    .rst_n                 (plane_rst_n[0]),
    .sample_valid          (quad_valid),
    .sample                (quad_sample[15:0]),
    .tile_start            (quad_tile_start),
    .stripe_start          (quad_stripe_start),
    .scale_valid           (scale_valid[0]),
    .scale_value           (scale_value),
    .out_credit            (pop),
    .plane_in_valid        (plane_in_valid[0]),
    .plane_in_sample       (plane_in_sample[0]),
    .plane_in_tile_start   (plane_in_tile_start[0]),
    .plane_in_stripe_start (plane_in_stripe_start[0]),
    .plane_scale_valid     (plane_scale_valid[0]),
    .plane_scale_value     (plane_scale_value[0]),
    .plane_out_credit      (plane_out_credit[0]),
    .plane_out_valid       (plane_out_valid[0]),
    .plane_out_sample      (plane_out_sample[0]),
    .plane_in_credit       (plane_in_credit[0]),
    .result_valid          (result_valid[0]),
    .result                (result[15:0]),
    .in_credit             (credit_return[0])
  );

  // Lane 1 buses
  sdn_top_lane u_lane_ne (
    .clk                   (clk),
    .rst_n                 (plane_rst_n[1]),
    .sample_valid          (quad_valid),
    .sample                (quad_sample[31:16]),
    .tile_start            (quad_tile_start),
    .stripe_start          (quad_stripe_start),
    .scale_valid           (scale_valid[1]),
    .scale_value           (scale_value),
    .out_credit            (pop),
    .plane_in_valid        (plane_in_valid[1]),
    .plane_in_sample       (plane_in_sample[1]),
    .plane_in_tile_start   (plane_in_tile_start[1]),
    .plane_in_stripe_start (plane_in_stripe_start[1]),
    .plane_scale_valid     (plane_scale_valid[1]),
    .plane_scale_value     (plane_scale_value[1]),
    .plane_out_credit      (plane_out_credit[1]),
    .plane_out_valid       (plane_out_valid[1]),
    .plane_out_sample      (plane_out_sample[1]),
    .plane_in_credit       (plane_in_credit[1]),
    .result_valid          (result_valid[1]),
    .result                (result[31:16]),
    .in_credit             (credit_return[1])
  );

  // Lane 2 buses
  sdn_top_lane u_lane_sw (
    .clk                   (clk),
    .rst_n                 (plane_rst_n[2]),
    .sample_valid          (quad_valid),
    .sample                (quad_sample[47:32]),
    .tile_start            (quad_tile_start),
    .stripe_start          (quad_stripe_start),
    .scale_valid           (scale_valid[2]),
    .scale_value           (scale_value),
    .out_credit            (pop),
    .plane_in_valid        (plane_in_valid[2]),
    .plane_in_sample       (plane_in_sample[2]),
    .plane_in_tile_start   (plane_in_tile_start[2]),
    .plane_in_stripe_start (plane_in_stripe_start[2]),
    .plane_scale_valid     (plane_scale_valid[2]),
    .plane_scale_value     (plane_scale_value[2]),
    .plane_out_credit      (plane_out_credit[2]),
    .plane_out_valid       (plane_out_valid[2]),
    .plane_out_sample      (plane_out_sample[2]),
    .plane_in_credit       (plane_in_credit[2]),
    .result_valid          (result_valid[2]),
    .result                (result[47:32]),
    .in_credit             (credit_return[2])
  );

  // Lane 3 buses
  sdn_top_lane u_lane_se (
    .clk                   (clk),
    .rst_n                 (plane_rst_n[3]),
    .sample_valid          (quad_valid),
    .sample                (quad_sample[63:48]),
    .tile_start            (quad_tile_start),
    .stripe_start          (quad_stripe_start),
    .scale_valid           (scale_valid[3]),
    .scale_value           (scale_value),
    .out_credit            (pop),
    .plane_in_valid        (plane_in_valid[3]),
    .plane_in_sample       (plane_in_sample[3]),
    .plane_in_tile_start   (plane_in_tile_start[3]),
    .plane_in_stripe_start (plane_in_stripe_start[3]),
    .plane_scale_valid     (plane_scale_valid[3]),
    .plane_scale_value     (plane_scale_value[3]),
    .plane_out_credit      (plane_out_credit[3]),
    .plane_out_valid       (plane_out_valid[3]),
    .plane_out_sample      (plane_out_sample[3]),
    .plane_in_credit       (plane_in_credit[3]),
    .result_valid          (result_valid[3]),
    .result                (result[63:48]),
    .in_credit             (credit_return[3])
  );

  // Ring order: top, nw, sw, se, ne
  logic       ring_nw_valid;
  logic [7:0] ring_nw_data;
  logic       ring_sw_valid;
  logic [7:0] ring_sw_data;
  logic       ring_se_valid;
  logic [7:0] ring_se_data;
  logic       ring_ne_valid;
  logic [7:0] ring_ne_data;

  sdn_plane u_plane_nw (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (plane_rst_n[0]),
    .ring_rst_n      (plane_ring_rst_n[0]),
    .part_id         (2'd0),
    .in_valid        (plane_in_valid[0]),
    .in_sample       (plane_in_sample[0]),
    .in_tile_start   (plane_in_tile_start[0]),
    .in_stripe_start (plane_in_stripe_start[0]),
    .in_credit       (plane_in_credit[0]),
    .scale_valid     (plane_scale_valid[0]),
    .scale_value     (plane_scale_value[0]),
    .out_valid       (plane_out_valid[0]),
    .out_sample      (plane_out_sample[0]),
    .out_credit      (plane_out_credit[0]),
    .ring_in_valid   (station_out_valid),
    .ring_in_data    (station_out_data),
    .ring_out_valid  (ring_nw_valid),
    .ring_out_data   (ring_nw_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  sdn_plane u_plane_ne (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (plane_rst_n[1]),
    .ring_rst_n      (plane_ring_rst_n[1]),
    .part_id         (2'd1),
    .in_valid        (plane_in_valid[1]),
    .in_sample       (plane_in_sample[1]),
    .in_tile_start   (plane_in_tile_start[1]),
    .in_stripe_start (plane_in_stripe_start[1]),
    .in_credit       (plane_in_credit[1]),
    .scale_valid     (plane_scale_valid[1]),
    .scale_value     (plane_scale_value[1]),
    .out_valid       (plane_out_valid[1]),
    .out_sample      (plane_out_sample[1]),
    .out_credit      (plane_out_credit[1]),
    .ring_in_valid   (ring_se_valid),
    .ring_in_data    (ring_se_data),
    .ring_out_valid  (ring_ne_valid),
    .ring_out_data   (ring_ne_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  sdn_plane u_plane_sw (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (plane_rst_n[2]),
    .ring_rst_n      (plane_ring_rst_n[2]),
    .part_id         (2'd2),
    .in_valid        (plane_in_valid[2]),
    .in_sample       (plane_in_sample[2]),
    .in_tile_start   (plane_in_tile_start[2]),
    .in_stripe_start (plane_in_stripe_start[2]),
    .in_credit       (plane_in_credit[2]),
    .scale_valid     (plane_scale_valid[2]),
    .scale_value     (plane_scale_value[2]),
    .out_valid       (plane_out_valid[2]),
    .out_sample      (plane_out_sample[2]),
    .out_credit      (plane_out_credit[2]),
    .ring_in_valid   (ring_nw_valid),
    .ring_in_data    (ring_nw_data),
    .ring_out_valid  (ring_sw_valid),
    .ring_out_data   (ring_sw_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  sdn_plane u_plane_se (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (plane_rst_n[3]),
    .ring_rst_n      (plane_ring_rst_n[3]),
    .part_id         (2'd3),
    .in_valid        (plane_in_valid[3]),
    .in_sample       (plane_in_sample[3]),
    .in_tile_start   (plane_in_tile_start[3]),
    .in_stripe_start (plane_in_stripe_start[3]),
    .in_credit       (plane_in_credit[3]),
    .scale_valid     (plane_scale_valid[3]),
    .scale_value     (plane_scale_value[3]),
    .out_valid       (plane_out_valid[3]),
    .out_sample      (plane_out_sample[3]),
    .out_credit      (plane_out_credit[3]),
    .ring_in_valid   (ring_sw_valid),
    .ring_in_data    (ring_sw_data),
    .ring_out_valid  (ring_se_valid),
    .ring_out_data   (ring_se_data),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // Ring output, silent at once in a ring reset
  assign ring_out_valid = ring_ne_valid & ring_sync_n;
  assign ring_out_data  = ring_ne_data;

  // The top's own chains are stitched in the layout
  assign scan_out[35:32] = 4'd0;

endmodule
