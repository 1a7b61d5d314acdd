// Filter constants and latencies

package sdn_pkg;

  // Unit latencies
  localparam int FFT_FWD_LATENCY = 22;
  localparam int FFT_INV_LATENCY = 22;
  localparam int GAIN_LATENCY = 13;
  localparam int WINDOW_ANALYSIS_LATENCY = 3;
  localparam int WINDOW_SYNTHESIS_LATENCY = 3;

  // pi in Q30, rounded
  localparam longint PI_Q30 = 64'd3373259426;

  function automatic logic [3:0] bitrev4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // Return round(scale * sin(pi * num / den)), rounding half away from zero.
  // The sine is a Taylor series in Q30 after folding the angle into [0, pi/2].
  function automatic longint scaled_sine(input longint num, input longint den, input longint scale);
    longint angle;
    longint term;
    longint sum;
    longint magnitude;
    bit negative;
    negative = 1'b0;
    angle = num % (2 * den);
    if (angle < 0) begin
      angle = angle + 2 * den;
    end
    if (angle >= den) begin
      negative = 1'b1;
      angle = angle - den;
    end
    if (2 * angle > den) begin
      angle = den - angle;
    end

    // Sum the series
    term = (PI_Q30 * angle) / den;
    sum = term;
    for (int k = 1; k <= 12; k++) begin
      term = (term * ((PI_Q30 * angle) / den)) >>> 30;
      term = (term * ((PI_Q30 * angle) / den)) >>> 30;
      term = -term / ((2 * k) * (2 * k + 1));
      sum = sum + term;
    end

    magnitude = (scale * sum + (64'sd1 <<< 29)) >>> 30;
    return negative ? -magnitude : magnitude;
  endfunction

  // Sine window, w1[15-n] = w1[n]
  function automatic logic [15:0] window_coefficient(input int n);
    return 16'(scaled_sine(2 * n + 1, 32, 65536));
  endfunction

  function automatic logic [15:0] c2(input int y, input int x);
    longint product;
    product = longint'(window_coefficient(y)) * longint'(window_coefficient(x));
    return 16'((product + 32768) >> 16);
  endfunction

  function automatic logic [15:0] lim(input int y, input int x);
    longint coefficient;
    coefficient = longint'(c2(y, x));
    return 16'((65535 * coefficient * coefficient) >> 32);
  endfunction

  // Window tables on the folded position {min(y, 15-y), min(x, 15-x)}
  function automatic logic [64*16-1:0] c2_table();
    logic [64*16-1:0] table_bits;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        table_bits[(8 * y + x) * 16 +: 16] = c2(y, x);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [64*16-1:0] lim_table();
    logic [64*16-1:0] table_bits;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        table_bits[(8 * y + x) * 16 +: 16] = lim(y, x);
      end
    end
    return table_bits;
  endfunction

  // Twiddle exp(-2j*pi*e/16) in Q14: C = round(16384 cos), S = round(-16384 sin)
  function automatic logic signed [15:0] twiddle_cos(input int e);
    return 16'(scaled_sine(longint'(e) + 4, 8, 16384));
  endfunction

  function automatic logic signed [15:0] twiddle_sin(input int e);
    return 16'(-scaled_sine(longint'(e), 8, 16384));
  endfunction

  // Twiddle exponent of frame position p = 8*i1 + 4*i2 + m
  function automatic int twiddle_exponent(input int p);
    return (p % 4) * ((p / 8) + 2 * ((p / 4) % 2));
  endfunction

  function automatic logic [16*16-1:0] twiddle_cos_table();
    logic [16*16-1:0] table_bits;
    for (int p = 0; p < 16; p++) begin
      table_bits[p * 16 +: 16] = twiddle_cos(twiddle_exponent(p));
    end
    return table_bits;
  endfunction

  function automatic logic [16*16-1:0] twiddle_sin_table();
    logic [16*16-1:0] table_bits;
    for (int p = 0; p < 16; p++) begin
      table_bits[p * 16 +: 16] = twiddle_sin(twiddle_exponent(p));
    end
    return table_bits;
  endfunction

  // C + S and S - C for the three-multiply rotation
  function automatic logic [16*16-1:0] twiddle_sum_table();
    logic [16*16-1:0] table_bits;
    for (int p = 0; p < 16; p++) begin
      table_bits[p * 16 +: 16] = twiddle_cos(twiddle_exponent(p)) + twiddle_sin(twiddle_exponent(p));
    end
    return table_bits;
  endfunction

  function automatic logic [16*16-1:0] twiddle_difference_table();
    logic [16*16-1:0] table_bits;
    for (int p = 0; p < 16; p++) begin
      table_bits[p * 16 +: 16] = twiddle_sin(twiddle_exponent(p)) - twiddle_cos(twiddle_exponent(p));
    end
    return table_bits;
  endfunction

  // Reciprocal seed T(i) = floor(2**31 / (32768 + 512*i + 256))
  function automatic logic [15:0] reciprocal_seed(input int i);
    return 16'((64'd1 << 31) / longint'(32768 + 512 * i + 256));
  endfunction

  function automatic logic [64*16-1:0] reciprocal_table();
    logic [64*16-1:0] table_bits;
    for (int i = 0; i < 64; i++) begin
      table_bits[i * 16 +: 16] = reciprocal_seed(i);
    end
    return table_bits;
  endfunction

  function automatic int isqrt(input int value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= value) begin
      root = root + 1;
    end
    return root;
  endfunction

  function automatic int fold_frequency(input int k);
    return (k < 16 - k) ? k : 16 - k;
  endfunction

  // Radial index r = isqrt(121 * (f(kx)**2 + f(ky)**2)) >> 1
  function automatic logic [5:0] radial_index(input int kx, input int ky);
    int fx;
    int fy;
    fx = fold_frequency(kx);
    fy = fold_frequency(ky);
    return 6'(isqrt(121 * (fx * fx + fy * fy)) >> 1);
  endfunction

  // Radial index by column position p and slot q, both bit-reversed
  function automatic logic [256*6-1:0] radial_table();
    logic [256*6-1:0] table_bits;
    for (int p = 0; p < 16; p++) begin
      for (int q = 0; q < 16; q++) begin
        table_bits[(16 * p + q) * 6 +: 6] = radial_index(int'(bitrev4(4'(p))), int'(bitrev4(4'(q))));
      end
    end
    return table_bits;
  endfunction

endpackage
