// SRAM enable count on the workload

module enables_tb;
  timeunit 1ns;
  timeprecision 1ps;

  sdn_tb bench ();

  localparam int PLANES = 4;
  localparam int SRAMS = 7;
  localparam string PLANE_NAMES [PLANES] = '{"u_plane_nw", "u_plane_ne", "u_plane_sw", "u_plane_se"};
  localparam string SRAM_NAMES [SRAMS] = '{
    "u_forward_transpose.g_buffer[0]", "u_forward_transpose.g_buffer[1]",
    "u_inverse_transpose.g_buffer[0]", "u_inverse_transpose.g_buffer[1]",
    "u_ola.g_bank[0]", "u_ola.g_bank[1]", "u_control.u_profile"};

  longint cycles [PLANES];
  longint enabled [PLANES][SRAMS];
  longint unknown [PLANES][SRAMS];
  longint streaming_cycles [PLANES];
  longint streaming [PLANES][SRAMS];

  // Every SRAM of release 1.1 takes the partition's ungated clk, so one
  // clock edge serves all seven. The counters read each wrapper's ce. The
  // workload loads its configuration before the first quad, so the cycles
  // from the first quad accepted on are also counted apart.
  `define COUNT_PLANE(PLANE, INDEX) \
    always @(posedge bench.dut.PLANE.clk) begin \
      logic [SRAMS-1:0] ce; \
      ce = {bench.dut.PLANE.u_control.u_profile.ce, \
            bench.dut.PLANE.u_ola.g_bank[1].u_sram.ce, \
            bench.dut.PLANE.u_ola.g_bank[0].u_sram.ce, \
            bench.dut.PLANE.u_inverse_transpose.g_buffer[1].u_sram.ce, \
            bench.dut.PLANE.u_inverse_transpose.g_buffer[0].u_sram.ce, \
            bench.dut.PLANE.u_forward_transpose.g_buffer[1].u_sram.ce, \
            bench.dut.PLANE.u_forward_transpose.g_buffer[0].u_sram.ce}; \
      cycles[INDEX]++; \
      if (bench.accepted > 0) streaming_cycles[INDEX]++; \
      for (int s = 0; s < SRAMS; s++) begin \
        if (ce[s] === 1'b1) enabled[INDEX][s]++; \
        else if (ce[s] !== 1'b0) unknown[INDEX][s]++; \
        if (ce[s] === 1'b1 && bench.accepted > 0) streaming[INDEX][s]++; \
      end \
    end

  `COUNT_PLANE(u_plane_nw, 0)
  `COUNT_PLANE(u_plane_ne, 1)
  `COUNT_PLANE(u_plane_sw, 2)
  `COUNT_PLANE(u_plane_se, 3)

  // Report progress every 10000 cycles
  always @(posedge bench.dut.u_plane_nw.clk)
    if (cycles[0] % 10000 == 0 && cycles[0] > 0)
      $display("enables: %0d cycles, %0d enables of u_ola.g_bank[0] so far", cycles[0], enabled[0][4]);

  // Pad a name to a column
  function automatic string column(input string text, input int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // Print the table and the verdict
  final begin
    bit good;
    good = bench.errors == 0;
    $display("enables: test %s, bench counted %0d clk cycles, %0d errors", bench.test_name, bench.cycle, bench.errors);
    $display("%s%s%10s %10s %9s %8s %10s %10s %9s", column("partition", 13), column("sram", 33), "enabled",
             "cycles", "fraction", "unknown", "streaming", "cycles", "fraction");
    for (int p = 0; p < PLANES; p++) begin
      if (cycles[p] == 0) good = 0;
      for (int s = 0; s < SRAMS; s++) begin
        $display("%s%s%10d %10d %9.6f %8d %10d %10d %9.6f", column(PLANE_NAMES[p], 13), column(SRAM_NAMES[s], 33),
                 enabled[p][s], cycles[p], cycles[p] == 0 ? 0.0 : real'(enabled[p][s]) / real'(cycles[p]),
                 unknown[p][s], streaming[p][s], streaming_cycles[p],
                 streaming_cycles[p] == 0 ? 0.0 : real'(streaming[p][s]) / real'(streaming_cycles[p]));
        if (enabled[p][s] == 0 || enabled[p][s] > cycles[p]) good = 0;
      end
    end
    if (good)
      $display("ENABLES PASS");
    else
      $display("ENABLES FAIL");
  end

endmodule
