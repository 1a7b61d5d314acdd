// Input framing and credits

module sdn_top_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // input link
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [69:0] in_data,

  // credits back from the partitions
  input  logic [3:0]  credit_return,

  // committed configuration
  input  logic        pending_valid,
  input  logic        pending_enable,
  input  logic        active_enable,
  output logic        config_load,
  input  logic        clear_marker_error,

  // status
  output logic        status_searching,
  output logic        input_stopped,
  output logic        marker_error,

  // framed quad, the input register
  output logic        quad_valid,
  output logic [63:0] quad_sample,
  output logic [3:0]  quad_count,
  output logic        quad_tile_start,
  output logic        quad_stripe_start,
  output logic        quad_tile_last,
  output logic        tile_closing
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic [7:0]  quad_index;
  logic [4:0]  tile_index;
  logic        searching;
  logic        completing;
  logic        replay_valid;
  logic [67:0] replay_quad;
  logic [4:0]  credit [4];

  // Check the arriving quad against the count
  logic accept;
  logic mark_tile;
  logic mark_stripe;
  logic row_start;
  logic markers_match;
  logic stripe_found;
  logic accept_forward;
  logic mismatch;

  assign accept        = in_valid & in_ready;
  assign mark_tile     = in_data[68];
  assign mark_stripe   = in_data[69];
  assign row_start     = (quad_index == 8'd0) & (tile_index == 5'd0);
  assign markers_match = (mark_tile == (quad_index == 8'd0)) & (!mark_stripe | row_start);
  assign stripe_found  = mark_tile & mark_stripe;
  assign accept_forward = accept & (searching ? stripe_found : markers_match);
  assign mismatch       = accept & !searching & !markers_match;

  // Choose what enters the lanes
  logic credits_available;
  logic zero_forward;
  logic replay_forward;
  logic forward;

  assign credits_available = (credit[0] != 5'd0) & (credit[1] != 5'd0) & (credit[2] != 5'd0) & (credit[3] != 5'd0);
  assign zero_forward      = completing & credits_available;
  assign replay_forward    = replay_valid & !completing & active_enable & credits_available;
  assign forward           = accept_forward | zero_forward | replay_forward;

  // Advance the position
  logic last_quad;
  logic last_tile;
  logic row_closing;
  logic [7:0] quad_next;
  logic [4:0] tile_next;

  assign last_quad    = quad_index == 8'd255;
  assign last_tile    = tile_index == 5'd16;
  assign tile_closing = forward & last_quad;
  assign row_closing  = tile_closing & last_tile;

  always_comb begin
    quad_next = quad_index;
    tile_next = tile_index;
    if (forward) begin
      quad_next = quad_index + 8'd1;
    end
    if (tile_closing) begin
      tile_next = last_tile ? 5'd0 : tile_index + 5'd1;
    end
  end

  // Next framing state
  logic completing_next;
  logic searching_next;
  logic replay_next;
  logic outside_next;

  // A mismatch at a tile row boundary needs no completion, so the quad goes
  // straight to the search, where it is discarded because it has not both
  // markers.
  assign completing_next = completing ? !row_closing : (mismatch & !row_start);
  assign searching_next  = searching ? !(accept_forward | replay_forward) : ((mismatch & row_start) | (completing & row_closing));
  assign replay_next     = replay_valid ? !replay_forward : (mismatch & !row_start & stripe_found);
  assign outside_next    = searching_next | ((forward ? last_quad : (quad_index == 8'd0)) & !completing_next);

  // Load the pending configuration when no tile is open after this edge
  logic enable_next;

  assign config_load = pending_valid & outside_next;
  assign enable_next = config_load ? pending_enable : active_enable;

  // Keep one credit in hand for a quad accepted at the next edge
  logic [3:0] credit_kept_forward;
  logic [3:0] credit_kept_idle;
  logic       credit_ok_next;

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    assign credit_kept_forward[lane] = (credit[lane] >= 5'd2) | (credit_return[lane] & (credit[lane] != 5'd0));
    assign credit_kept_idle[lane]    = (credit[lane] != 5'd0) | credit_return[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= CREDITS;
      end else begin
        credit[lane] <= credit[lane] + {4'd0, credit_return[lane]} - {4'd0, forward};
      end
    end
  end

  // Count every accepted quad as sent here, whatever its markers, so that
  // in_ready does not wait for the marker check. A quad discarded in the
  // search can then cost one cycle of in_ready.
  assign credit_ok_next = (accept | zero_forward | replay_forward) ? (&credit_kept_forward) : (&credit_kept_idle);

  // Update the framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_index   <= 8'd0;
      tile_index   <= 5'd0;
      searching    <= 1'b1;
      completing   <= 1'b0;
      replay_valid <= 1'b0;
      in_ready     <= 1'b0;
      marker_error <= 1'b0;
    end else begin
      quad_index   <= quad_next;
      tile_index   <= tile_next;
      searching    <= searching_next;
      completing   <= completing_next;
      replay_valid <= replay_next;
      in_ready     <= !completing_next & !replay_next & credit_ok_next & (enable_next | !outside_next);
      marker_error <= mismatch | (marker_error & !clear_marker_error);
    end
  end

  // Hold a stripe start that broke a tile row until the row is complete
  logic replay_clock;

  sdn_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (mismatch | !rst_n),
    .test_enable (scan_en),
    .gclk        (replay_clock)
  );

  always_ff @(posedge replay_clock) begin
    replay_quad <= in_data[67:0];
  end

  // Select the forwarded quad
  logic [63:0] sample_next;
  logic [3:0]  count_next;

  always_comb begin
    sample_next = in_data[63:0];
    count_next  = in_data[67:64];
    if (replay_forward) begin
      sample_next = replay_quad[63:0];
      count_next  = replay_quad[67:64];
    end
    if (zero_forward) begin
      sample_next = 64'd0;
      count_next  = 4'd0;
    end
  end

  // Register the framed quad
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= forward;
    end
  end

  // Load the data in every cycle and qualify it by quad_valid alone, which
  // keeps the marker check off the enable of these flops. A forwarded quad
  // carries a stripe start only where the check allows one.
  always_ff @(posedge clk) begin
    quad_sample       <= sample_next;
    quad_count        <= count_next;
    quad_tile_start   <= quad_index == 8'd0;
    quad_stripe_start <= replay_forward | (mark_stripe & !zero_forward);
    quad_tile_last    <= last_quad;
  end

  // Report the completion of a broken row as part of the search
  assign status_searching = searching | completing;

  // Report the stop between tiles
  assign input_stopped = !active_enable & (searching | ((quad_index == 8'd0) & !completing));

endmodule
