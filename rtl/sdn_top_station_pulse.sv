// Bus station for a pulse

module sdn_top_station_pulse (
  input  logic clk,
  input  logic rst_n,
  input  logic in_pulse,
  output logic out_pulse
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pulse <= 1'b0;
    end else begin
      out_pulse <= in_pulse;
    end
  end

endmodule
