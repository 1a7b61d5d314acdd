// Wiener gain

module sdn_gain #(
  parameter int W = 17,
  parameter int TAGW = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  input  logic [3:0]          in_p,
  input  logic [3:0]          in_q,
  input  logic                in_real,
  input  logic [15:0]         in_scale,
  input  logic [TAGW-1:0]     in_tag,
  output logic                prof_rd,
  output logic [5:0]          prof_addr,
  input  logic [20:0]         prof_rdata,
  output logic                out_valid,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                out_real,
  output logic [TAGW-1:0]     out_tag
);

  import sdn_pkg::*;

  localparam int STAGES = GAIN_LATENCY;
  localparam int DW = 2 * W;
  localparam int NOISE_SHIFT = 38 - 2 * W;
  localparam logic [256*6-1:0] RADIAL_TABLE = radial_table();
  localparam logic [64*16-1:0] RECIPROCAL_TABLE = reciprocal_table();

  function automatic logic [5:0] leading_zeros(input logic [DW-1:0] value);
    logic [5:0] count;
    count = 6'(DW - 1);
    for (int k = 0; k < DW; k++) begin
      if (value[k]) begin
        count = 6'(DW - 1 - k);
      end
    end
    return count;
  endfunction

  logic [STAGES:1] valid;
  logic [STAGES:1] gclk;
  logic [STAGES-1:0] gate_enable;

  // Bins, tags and real flags travel with every stage. The per-stage arrays
  // are packed because each stage has its own gated clock, which an unpacked
  // array would turn into a memory with one write port a clock.
  logic [STAGES-2:1][W-1:0] re;
  logic [STAGES-2:1][W-1:0] im;
  logic [STAGES-1:1] real_bin;
  logic [STAGES-1:1][TAGW-1:0] tag;

  // Profile read control
  logic read_slot;
  logic [2:0] in_key;
  logic [2:1] read;
  logic [2:1][2:0] key;
  logic [5:0] radial;
  logic [3:1][15:0] scale;
  logic [7:1][20:0] held_profile;
  logic [7:1] hold_gclk;

  // Gain arithmetic
  logic [DW-1:0] re_square;
  logic [DW-1:0] im_square;
  logic [6:3][DW-1:0] power;
  logic [20:0] profile;
  logic [DW-1:0] noise;
  logic [6:5][DW-1:0] total;
  logic [5:0] normalize_shift;
  logic [DW-1:0] shifted_total;
  logic [DW-1:0] shifted_power;
  logic [15:0] total_normalized;
  logic [10:7][15:0] power_normalized;
  logic [9:7][15:0] seed;
  logic [31:0] seed_product;
  logic signed [24:0] error_complement;
  logic signed [41:0] correction;
  logic [15:0] reciprocal;
  logic [31:0] gain_product;
  logic [15:0] gain;
  logic signed [W+15:0] re_product;
  logic signed [W+15:0] im_product;

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  // Gate each stage by the valid that enters it
  assign gate_enable = {valid[STAGES-1:1], in_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    sdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[k-1]),
      .test_enable (scan_en),
      .gclk        (gclk[k])
    );
  end

  always_ff @(posedge gclk[1]) begin
    re[1] <= in_re;
    im[1] <= in_im;
    real_bin[1] <= in_real;
    tag[1] <= in_tag;
  end

  // Even stages hold the bin inverted, because the kit's flip-flop has only
  // an inverted output and a plain shift would need an inverter a bit. The
  // multiply reads stage 11, which holds it true.
  for (genvar k = 2; k < STAGES - 1; k++) begin : g_carry_bin
    always_ff @(posedge gclk[k]) begin
      re[k] <= ~re[k-1];
      im[k] <= ~im[k-1];
    end
  end

  for (genvar k = 2; k < STAGES; k++) begin : g_carry_tag
    always_ff @(posedge gclk[k]) begin
      real_bin[k] <= real_bin[k-1];
      tag[k] <= tag[k-1];
    end
  end

  // Classify the slot. Slots 3, 6, 7 and 12 to 15 hold ky = 16 - ky of an
  // earlier read slot of the column, so they take its profile entry from the
  // register keyed by f(ky).
  always_comb begin
    case (in_q)
      4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd8, 4'd9, 4'd10, 4'd11: read_slot = 1'b1;
      default: read_slot = 1'b0;
    endcase
  end

  // Key the held entries by f(ky) = 1 to 7. Slot 1 (f = 8) wraps to key 0,
  // which like slot 0 reads the memory and is never held.
  assign in_key = 3'(fold_frequency(int'(bitrev4(in_q))));

  always_ff @(posedge gclk[1]) begin
    read[1] <= in_real && read_slot;
    key[1] <= in_key;
    radial <= RADIAL_TABLE[{in_p, in_q} * 6 +: 6];
    scale[1] <= in_scale;
  end

  assign prof_rd = valid[1] && read[1];
  assign prof_addr = radial;

  // Square
  always_ff @(posedge gclk[2]) begin
    re_square <= $signed(re[1]) * $signed(re[1]);
    im_square <= $signed(im[1]) * $signed(im[1]);
    read[2] <= read[1];
    key[2] <= key[1];
    scale[2] <= scale[1];
  end

  // Power, and the profile entry from the memory or from a held read
  always_ff @(posedge gclk[3]) begin
    power[3] <= re_square + im_square;
    profile <= (read[2] || key[2] == 3'd0) ? prof_rdata : held_profile[key[2]];
    scale[3] <= scale[2];
  end

  for (genvar k = 1; k <= 7; k++) begin : g_hold
    sdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[2] && read[2] && key[2] == 3'(k)),
      .test_enable (scan_en),
      .gclk        (hold_gclk[k])
    );

    always_ff @(posedge hold_gclk[k]) begin
      held_profile[k] <= prof_rdata;
    end
  end

  // Noise
  always_ff @(posedge gclk[4]) begin
    noise <= DW'((37'(profile) * 37'(scale[3])) >> NOISE_SHIFT);
    power[4] <= power[3];
  end

  // Sum
  always_ff @(posedge gclk[5]) begin
    total[5] <= power[4] + noise;
    power[5] <= power[4];
  end

  // Find the leading one
  always_ff @(posedge gclk[6]) begin
    normalize_shift <= leading_zeros(total[5]);
    total[6] <= total[5];
    power[6] <= power[5];
  end

  // Normalize both to the leading one of the sum and look up the seed. A
  // zero sum leaves a zero bin, which the output multiply keeps at zero.
  assign shifted_total = total[6] << normalize_shift;
  assign shifted_power = power[6] << normalize_shift;

  always_ff @(posedge gclk[7]) begin
    total_normalized <= shifted_total[DW-1 -: 16];
    power_normalized[7] <= shifted_power[DW-1 -: 16];
    seed[7] <= RECIPROCAL_TABLE[shifted_total[DW-2 -: 6] * 16 +: 16];
  end

  // Newton step, first product
  always_ff @(posedge gclk[8]) begin
    seed_product <= total_normalized * seed[7];
    seed[8] <= seed[7];
    power_normalized[8] <= power_normalized[7];
  end

  // Newton step, T*d + 2**30 with d = 2**31 - Dn*T. Dn*T lies within 2**24 of
  // 2**31, so -d is the low 25 bits of the product, and T*d is T*~(-d) + T.
  assign error_complement = ~seed_product[24:0];

  always_ff @(posedge gclk[9]) begin
    correction <= $signed({1'b0, seed[8]}) * error_complement + $signed({26'b0, seed[8]}) + (42'sd1 <<< 30);
    seed[9] <= seed[8];
    power_normalized[9] <= power_normalized[8];
  end

  // Reciprocal. R lies in 32768..65532 for every normalized Dn, so the
  // clamp at 65535 never acts and is left out.
  always_ff @(posedge gclk[10]) begin
    reciprocal <= 16'(seed[9] + 16'(correction >>> 31));
    power_normalized[10] <= power_normalized[9];
  end

  // Gain. Pn <= Dn keeps G at 32768 or below, so its clamp is left out too.
  always_ff @(posedge gclk[11]) begin
    gain_product <= power_normalized[10] * reciprocal;
  end

  assign gain = gain_product[31:16];

  // Scale the bin
  always_ff @(posedge gclk[12]) begin
    re_product <= $signed(re[11]) * $signed({1'b0, gain});
    im_product <= $signed(im[11]) * $signed({1'b0, gain});
  end

  // Round
  always_ff @(posedge gclk[13]) begin
    out_re <= W'((re_product + (W+16)'(16384)) >>> 15);
    out_im <= W'((im_product + (W+16)'(16384)) >>> 15);
    out_real <= real_bin[12];
    out_tag <= tag[12];
  end

  assign out_valid = valid[STAGES];

endmodule
