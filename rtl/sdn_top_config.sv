// Committed configuration and status fetch

module sdn_top_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // from the ring station's crossing
  input  logic        commit_valid,
  input  logic [64:0] commit_data,
  output logic        commit_done,
  input  logic        fetch_valid,
  input  logic [23:0] fetch_data,
  output logic        fetch_done,
  output logic [23:0] fetch_rdata,

  // framing
  input  logic        config_load,
  output logic        pending_valid,
  output logic        pending_enable,
  output logic        active_enable,
  output logic [63:0] active_strength,
  input  logic        searching,
  input  logic        input_stopped,
  input  logic        marker_error,
  output logic        clear_marker_error
);

  logic commit_seen;
  logic fetch_seen;
  logic commit_take;
  logic fetch_take;

  // Take each request once; the level stays up until the crossing sees done
  assign commit_take = commit_valid & !commit_seen;
  assign fetch_take  = fetch_valid & !fetch_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen   <= 1'b0;
      fetch_seen    <= 1'b0;
      pending_valid <= 1'b0;
      commit_done   <= 1'b0;
      fetch_done    <= 1'b0;
    end else begin
      commit_seen   <= commit_valid;
      fetch_seen    <= fetch_valid;
      pending_valid <= commit_take | (pending_valid & !config_load);
      commit_done   <= config_load;
      fetch_done    <= fetch_take;
    end
  end

  // Pending copy
  logic        pending_clock;
  logic [63:0] pending_strength;

  sdn_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit_take | !rst_n),
    .test_enable (scan_en),
    .gclk        (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (!rst_n) begin
      pending_strength <= 64'd0;
      pending_enable   <= 1'b1;
    end else begin
      pending_strength <= commit_data[63:0];
      pending_enable   <= commit_data[64];
    end
  end

  // Active copy
  logic active_clock;

  sdn_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (config_load | !rst_n),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      active_strength <= 64'd0;
      active_enable   <= 1'b1;
    end else begin
      active_strength <= pending_strength;
      active_enable   <= pending_enable;
    end
  end

  // Capture the status, then clear the sticky bit if asked
  logic [3:0] fetched_status;

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      fetched_status <= {searching, active_enable, input_stopped, marker_error};
    end
  end

  assign fetch_rdata = {20'd0, fetched_status};

  assign clear_marker_error = fetch_take & fetch_data[0];

endmodule
