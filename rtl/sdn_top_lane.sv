// Lane buses between the spine and one partition

module sdn_top_lane #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // from the spine toward the partition
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic        tile_start,
  input  logic        stripe_start,
  input  logic        scale_valid,
  input  logic [15:0] scale_value,
  input  logic        out_credit,

  // partition input pins
  output logic        plane_in_valid,
  output logic [15:0] plane_in_sample,
  output logic        plane_in_tile_start,
  output logic        plane_in_stripe_start,
  output logic        plane_scale_valid,
  output logic [15:0] plane_scale_value,
  output logic        plane_out_credit,

  // partition output pins
  input  logic        plane_out_valid,
  input  logic [15:0] plane_out_sample,
  input  logic        plane_in_credit,

  // from the partition toward the spine
  output logic        result_valid,
  output logic [15:0] result,
  output logic        in_credit
);

  logic        down_valid  [STAGES+1];
  logic [17:0] down_data   [STAGES+1];
  logic        scale_down_valid [STAGES+1];
  logic [15:0] scale_down_value [STAGES+1];
  logic        credit_down [STAGES+1];
  logic        up_valid    [STAGES+1];
  logic [15:0] up_data     [STAGES+1];
  logic        credit_up   [STAGES+1];

  // Enter the chains
  assign down_valid[0]       = sample_valid;
  assign down_data[0]        = {stripe_start, tile_start, sample};
  assign scale_down_valid[0] = scale_valid;
  assign scale_down_value[0] = scale_value;
  assign credit_down[0]      = out_credit;
  assign up_valid[0]         = plane_out_valid;
  assign up_data[0]          = plane_out_sample;
  assign credit_up[0]        = plane_in_credit;

  // Stage 0 of the down chains stands next to the spine, stage 0 of the up
  // chains next to the partition pins.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage

    sdn_top_station #(
      .WIDTH (18)
    ) u_down_sample (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (down_valid[stage]),
      .in_data   (down_data[stage]),
      .out_valid (down_valid[stage+1]),
      .out_data  (down_data[stage+1])
    );

    sdn_top_station #(
      .WIDTH (16)
    ) u_down_scale (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (scale_down_valid[stage]),
      .in_data   (scale_down_value[stage]),
      .out_valid (scale_down_valid[stage+1]),
      .out_data  (scale_down_value[stage+1])
    );

    sdn_top_station_pulse u_down_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_pulse  (credit_down[stage]),
      .out_pulse (credit_down[stage+1])
    );

    sdn_top_station #(
      .WIDTH (16)
    ) u_up_sample (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (up_valid[stage]),
      .in_data   (up_data[stage]),
      .out_valid (up_valid[stage+1]),
      .out_data  (up_data[stage+1])
    );

    sdn_top_station_pulse u_up_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_pulse  (credit_up[stage]),
      .out_pulse (credit_up[stage+1])
    );

  end

  // Leave the chains
  assign plane_in_valid        = down_valid[STAGES];
  assign plane_in_sample       = down_data[STAGES][15:0];
  assign plane_in_tile_start   = down_data[STAGES][16];
  assign plane_in_stripe_start = down_data[STAGES][17];
  assign plane_scale_valid     = scale_down_valid[STAGES];
  assign plane_scale_value     = scale_down_value[STAGES];
  assign plane_out_credit      = credit_down[STAGES];
  assign result_valid          = up_valid[STAGES];
  assign result                = up_data[STAGES];
  assign in_credit             = credit_up[STAGES];

endmodule
