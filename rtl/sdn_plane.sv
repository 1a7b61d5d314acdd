// Color-plane partition

module sdn_plane #(
  parameter int FFT_WIDTH = 15
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_sample,
  input  logic        in_tile_start,
  input  logic        in_stripe_start,
  output logic        in_credit,

  input  logic        scale_valid,
  input  logic [15:0] scale_value,

  output logic        out_valid,
  output logic [15:0] out_sample,
  input  logic        out_credit,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic [1:0]  part_id,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int W = FFT_WIDTH;

  // Empty frames that push the last real sample out of each FFT chain
  localparam int ROW_FLUSH     = (sdn_pkg::FFT_FWD_LATENCY + 15) / 16;
  localparam int COLUMN_FLUSH  = (sdn_pkg::FFT_FWD_LATENCY + sdn_pkg::FFT_INV_LATENCY + 15) / 16;
  localparam int INVERSE_FLUSH = (sdn_pkg::FFT_INV_LATENCY + 15) / 16;

  // Port registers
  logic        reset_n;
  logic        ring_reset_n;
  logic        port_valid;
  logic [15:0] port_sample;
  logic        port_tile_start;
  logic        port_stripe_start;
  logic        port_scale_valid;
  logic [15:0] port_scale_value;
  logic        port_out_credit;
  logic        credit;

  // Input buffer and analysis window
  logic        hold;
  logic        tile_enter;
  logic [6:0]  tile_descriptor;
  logic        window_valid;
  logic [15:0] window_sample;
  logic [3:0]  window_y;
  logic [3:0]  window_x;
  logic        window_real;
  logic        analysis_valid;
  logic [W-1:0] analysis_v;
  logic        analysis_real;

  // Row FFT and forward transpose
  logic        row_adv;
  logic [W-1:0] row_re;
  logic [W-1:0] row_im;
  logic        row_real;
  logic        column_in_adv;
  logic [W-1:0] column_in_re;
  logic [W-1:0] column_in_im;
  logic        column_in_real;

  // Column FFT and gain
  logic        column_adv;
  logic [W-1:0] column_re;
  logic [W-1:0] column_im;
  logic        column_real;
  logic        bin_valid;
  logic [3:0]  bin_p;
  logic [3:0]  bin_q;
  logic        bin_last;
  logic [15:0] bin_scale;
  logic        prof_rd;
  logic [5:0]  prof_addr;
  logic [20:0] prof_rdata;
  logic        gain_valid;
  logic [W-1:0] gain_re;
  logic [W-1:0] gain_im;
  logic        gain_real;
  logic        gain_last;

  // Inverse column FFT and inverse transpose
  logic        inverse_column_adv;
  logic [W-1:0] inverse_column_re;
  logic [W-1:0] inverse_column_im;
  logic        inverse_column_real;
  logic        inverse_row_in_adv;
  logic [W-1:0] inverse_row_in_re;
  logic [W-1:0] inverse_row_in_im;
  logic        inverse_row_in_real;

  // Inverse row FFT, synthesis window and overlap-add
  logic        inverse_row_adv;
  logic [W-1:0] inverse_row_re;
  logic        inverse_row_real;
  logic        synthesis_in_valid;
  logic        position_clk;
  logic [7:0]  synthesis_position;
  logic        synthesis_valid;
  logic [15:0] synthesis_o;
  logic [6:0]  ola_descriptor;
  logic        ola_tile_done;
  logic        finished_valid;
  logic        finished_bank;
  logic [3:0]  finished_block;
  logic        drained_valid;
  logic        drained_bank;
  logic [3:0]  drained_block;
  logic        drain_request;
  logic        drain_bank;
  logic [7:0]  drain_addr;
  logic        drain_grant;
  logic [1:0][63:0] drain_rdata;

  // Ring commands
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_addr;
  logic [23:0] cmd_data;
  logic        cmd_done;
  logic [23:0] cmd_rdata;

  // Register the reset at the pin; its port budget leaves no time for the
  // fanout. The reset registers are scan flops, so scan_mode holds them
  // inactive in capture as the top does with its synchronizers.
  always_ff @(posedge clk) begin
    reset_n <= rst_n | scan_mode;
  end

  // The ring reset likewise, so that no ring input pin reaches a register's
  // reset through the partition's logic in the same cycle
  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n | scan_mode;
  end

  // Register every clk input and output at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid       <= 1'b0;
      port_scale_valid <= 1'b0;
      port_out_credit  <= 1'b0;
      in_credit        <= 1'b0;
    end else begin
      port_valid       <= in_valid;
      port_scale_valid <= scale_valid;
      port_out_credit  <= out_credit;
      in_credit        <= credit;
    end
  end

  always_ff @(posedge clk) begin
    port_sample       <= in_sample;
    port_tile_start   <= in_tile_start;
    port_stripe_start <= in_stripe_start;
    port_scale_value  <= scale_value;
  end

  // Input buffer
  sdn_inbuf #(
    .FLUSH_ROWS (ROW_FLUSH)
  ) u_inbuf (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (port_valid),
    .in_sample       (port_sample),
    .in_tile_start   (port_tile_start),
    .in_stripe_start (port_stripe_start),
    .credit          (credit),
    .hold            (hold),
    .drained_valid   (drained_valid),
    .drained_bank    (drained_bank),
    .drained_block   (drained_block),
    .tile_enter      (tile_enter),
    .tile_descriptor (tile_descriptor),
    .window_valid    (window_valid),
    .window_sample   (window_sample),
    .window_y        (window_y),
    .window_x        (window_x),
    .window_real     (window_real)
  );

  // Tiles between the input buffer and the overlap-add
  sdn_plane_fifo #(
    .WIDTH (7),
    .DEPTH (8)
  ) u_tiles (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (tile_enter),
    .push_data (tile_descriptor),
    .pop       (ola_tile_done),
    .head      (ola_descriptor),
    .not_empty ()
  );

  // Analysis window
  sdn_window_analysis #(
    .W    (W),
    .TAGW (1)
  ) u_analysis (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (window_valid),
    .in_sample (window_sample),
    .in_y      (window_y),
    .in_x      (window_x),
    .in_tag    (window_real),
    .out_valid (analysis_valid),
    .out_v     (analysis_v),
    .out_tag   (analysis_real)
  );

  // Row FFT
  sdn_fft_fwd #(
    .W    (W),
    .TAGW (1)
  ) u_row_fft (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .in_adv  (analysis_valid),
    .in_re   (analysis_v),
    .in_im   ('0),
    .in_tag  (analysis_real),
    .out_adv (row_adv),
    .out_re  (row_re),
    .out_im  (row_im),
    .out_tag (row_real),
    .out_pos ()
  );

  // Forward transpose, columns read with y in natural order
  sdn_transpose #(
    .W               (W),
    .FLUSH_FRAMES    (COLUMN_FLUSH),
    .READ_TRANSPOSED (1'b1)
  ) u_forward_transpose (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .in_adv   (row_adv),
    .in_real  (row_real),
    .in_re    (row_re),
    .in_im    (row_im),
    .out_adv  (column_in_adv),
    .out_real (column_in_real),
    .out_re   (column_in_re),
    .out_im   (column_in_im)
  );

  // Column FFT
  sdn_fft_fwd #(
    .W    (W),
    .TAGW (1)
  ) u_column_fft (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .in_adv  (column_in_adv),
    .in_re   (column_in_re),
    .in_im   (column_in_im),
    .in_tag  (column_in_real),
    .out_adv (column_adv),
    .out_re  (column_re),
    .out_im  (column_im),
    .out_tag (column_real),
    .out_pos ()
  );

  // Bin position and tile scale
  sdn_plane_scale #(
    .SKIP (sdn_pkg::FFT_FWD_LATENCY)
  ) u_scale (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scale_valid (port_scale_valid),
    .scale_value (port_scale_value),
    .column_adv  (column_adv),
    .bin_real    (column_real),
    .bin_valid   (bin_valid),
    .bin_p       (bin_p),
    .bin_q       (bin_q),
    .bin_last    (bin_last),
    .bin_scale   (bin_scale)
  );

  // Wiener gain
  sdn_gain #(
    .W    (W),
    .TAGW (1)
  ) u_gain (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (bin_valid),
    .in_re      (column_re),
    .in_im      (column_im),
    .in_p       (bin_p),
    .in_q       (bin_q),
    .in_real    (column_real),
    .in_scale   (bin_scale),
    .in_tag     (bin_last),
    .prof_rd    (prof_rd),
    .prof_addr  (prof_addr),
    .prof_rdata (prof_rdata),
    .out_valid  (gain_valid),
    .out_re     (gain_re),
    .out_im     (gain_im),
    .out_real   (gain_real),
    .out_tag    (gain_last)
  );

  // Inverse column FFT
  sdn_fft_inv #(
    .W        (W),
    .TAGW     (1),
    .REAL_OUT (1'b0)
  ) u_inverse_column_fft (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .in_adv  (gain_valid),
    .in_re   (gain_re),
    .in_im   (gain_im),
    .in_tag  (gain_real),
    .out_adv (inverse_column_adv),
    .out_re  (inverse_column_re),
    .out_im  (inverse_column_im),
    .out_tag (inverse_column_real),
    .out_pos ()
  );

  // Inverse transpose, rows read with kx bit-reversed
  sdn_transpose #(
    .W               (W),
    .FLUSH_FRAMES    (INVERSE_FLUSH),
    .READ_TRANSPOSED (1'b0)
  ) u_inverse_transpose (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .in_adv   (inverse_column_adv),
    .in_real  (inverse_column_real),
    .in_re    (inverse_column_re),
    .in_im    (inverse_column_im),
    .out_adv  (inverse_row_in_adv),
    .out_real (inverse_row_in_real),
    .out_re   (inverse_row_in_re),
    .out_im   (inverse_row_in_im)
  );

  // Inverse row FFT, real part only
  sdn_fft_inv #(
    .W        (W),
    .TAGW     (1),
    .REAL_OUT (1'b1)
  ) u_inverse_row_fft (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .in_adv  (inverse_row_in_adv),
    .in_re   (inverse_row_in_re),
    .in_im   (inverse_row_in_im),
    .in_tag  (inverse_row_in_real),
    .out_adv (inverse_row_adv),
    .out_re  (inverse_row_re),
    .out_im  (),
    .out_tag (inverse_row_real),
    .out_pos ()
  );

  // Count real samples into the synthesis window
  assign synthesis_in_valid = inverse_row_adv & inverse_row_real;

  sdn_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (synthesis_in_valid | ~reset_n),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!reset_n) begin
      synthesis_position <= 8'd0;
    end else begin
      synthesis_position <= synthesis_position + 8'd1;
    end
  end

  // Synthesis window
  sdn_window_synthesis #(
    .W    (W),
    .TAGW (1)
  ) u_synthesis (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (synthesis_in_valid),
    .in_r      (inverse_row_re),
    .in_y      (synthesis_position[7:4]),
    .in_x      (synthesis_position[3:0]),
    .in_tag    (1'b0),
    .out_valid (synthesis_valid),
    .out_o     (synthesis_o),
    .out_tag   ()
  );

  // Overlap-add
  sdn_ola u_ola (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (synthesis_valid),
    .in_sample       (synthesis_o),
    .tile_descriptor (ola_descriptor),
    .tile_done       (ola_tile_done),
    .finished_valid  (finished_valid),
    .finished_bank   (finished_bank),
    .finished_block  (finished_block),
    .drain_request   (drain_request),
    .drain_bank      (drain_bank),
    .drain_addr      (drain_addr),
    .drain_grant     (drain_grant),
    .drain_rdata     (drain_rdata)
  );

  // Drain against output credits
  sdn_drain u_drain (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .finished_valid (finished_valid),
    .finished_bank  (finished_bank),
    .finished_block (finished_block),
    .drained_valid  (drained_valid),
    .drained_bank   (drained_bank),
    .drained_block  (drained_block),
    .drain_request  (drain_request),
    .drain_bank     (drain_bank),
    .drain_addr     (drain_addr),
    .drain_grant    (drain_grant),
    .drain_rdata    (drain_rdata),
    .out_credit     (port_out_credit),
    .out_valid      (out_valid),
    .out_sample     (out_sample)
  );

  // Load mode, profile table and commands
  sdn_plane_control u_control (
    .clk        (clk),
    .rst_n      (reset_n),
    .cmd_valid  (cmd_valid),
    .cmd_kind   (cmd_kind),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_done   (cmd_done),
    .cmd_rdata  (cmd_rdata),
    .tile_enter (tile_enter),
    .tile_leave (gain_valid & gain_real & gain_last),
    .hold       (hold),
    .prof_rd    (prof_rd),
    .prof_addr  (prof_addr),
    .prof_rdata (prof_rdata)
  );

  // Ring station and crossing
  sdn_plane_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .clk            (clk),
    .rst_n          (reset_n),
    .part_id        (part_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
