// Bus latency testbench

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_QUADS  = 1 << 20;
  localparam int MAX_EVENTS = 4096;
  localparam int WITHHELD_CREDITS = 12;
  localparam int STRICT_QUADS = 32;
  localparam longint WATCHDOG_CYCLES = 4_000_000;

  localparam logic [7:0] ADDR_LOAD    = 8'h03;
  localparam logic [7:0] ADDR_CONTROL = 8'h05;
  localparam logic [7:0] ADDR_COMMIT  = 8'h08;
  localparam logic [7:0] ADDR_STATUS  = 8'h09;
  localparam logic [7:0] ADDR_FETCH   = 8'h0A;
  localparam logic [7:0] ADDR_FETCHED = 8'h0B;

  // Clocks and resets
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // Design
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [69:0] in_data  = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [35:0] scan_out;

  sdn_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // Partition pins, in lane order
  string       plane_name [4] = '{"u_plane_nw", "u_plane_ne", "u_plane_sw", "u_plane_se"};
  logic [3:0]  pin_in_valid;
  logic [15:0] pin_in_sample [4];
  logic [3:0]  pin_out_valid;
  logic [15:0] pin_out_sample [4];
  logic [3:0]  pin_out_credit;
  logic        pop;

  assign pin_in_valid[0]   = dut.u_plane_nw.in_valid;
  assign pin_in_valid[1]   = dut.u_plane_ne.in_valid;
  assign pin_in_valid[2]   = dut.u_plane_sw.in_valid;
  assign pin_in_valid[3]   = dut.u_plane_se.in_valid;
  assign pin_in_sample[0]  = dut.u_plane_nw.in_sample;
  assign pin_in_sample[1]  = dut.u_plane_ne.in_sample;
  assign pin_in_sample[2]  = dut.u_plane_sw.in_sample;
  assign pin_in_sample[3]  = dut.u_plane_se.in_sample;
  assign pin_out_valid[0]  = dut.u_plane_nw.out_valid;
  assign pin_out_valid[1]  = dut.u_plane_ne.out_valid;
  assign pin_out_valid[2]  = dut.u_plane_sw.out_valid;
  assign pin_out_valid[3]  = dut.u_plane_se.out_valid;
  assign pin_out_sample[0] = dut.u_plane_nw.out_sample;
  assign pin_out_sample[1] = dut.u_plane_ne.out_sample;
  assign pin_out_sample[2] = dut.u_plane_sw.out_sample;
  assign pin_out_sample[3] = dut.u_plane_se.out_sample;
  assign pin_out_credit[0] = dut.u_plane_nw.out_credit;
  assign pin_out_credit[1] = dut.u_plane_ne.out_credit;
  assign pin_out_credit[2] = dut.u_plane_sw.out_credit;
  assign pin_out_credit[3] = dut.u_plane_se.out_credit;
  assign pop               = dut.u_reassembly.pop;

  // Case files
  string       case_dir;
  int          input_limit;
  int          output_limit;
  logic [71:0] quads    [MAX_QUADS];
  logic [63:0] expected [MAX_QUADS];
  logic [79:0] events   [MAX_EVENTS];
  logic [31:0] lengths  [4];
  int          quad_count;
  int          expected_count;
  int          event_count;

  // Progress and results
  longint cycle;
  int     accepted;
  int     out_count;
  int     mismatches;
  int     errors;
  bit     stopped;

  // Stopped-input procedure around broadcast writes, for releases whose
  // station 0 refuses them unless the input is known to be stopped
  bit     broadcast_procedure;
  bit     control_stopped;
  bit     broadcast_open;

  typedef struct {
    longint     cycle;
    logic [15:0] sample;
  } stamp_t;

  stamp_t into_plane [4][$];
  stamp_t from_plane [4][$];

  int     in_samples  [4];
  int     in_min      [4];
  int     in_max      [4];
  int     out_last    [4];
  int     out_strict  [4];
  int     out_min     [4];
  int     out_max     [4];

  // Credit override for one lane at a time
  int         credit_delay [4];
  longint     first_pop_cycle;
  logic [63:0] pop_history;
  logic [3:0] credit_forced;
  logic [3:0] credit_drive;
  int         skew_lane;
  int         skew_start;
  int         withheld;
  int         owed;
  bit         repaying;
  int         skew_done;

  task automatic fail(input string text);
    errors++;
    $display("ERROR [clk %0d] %s", cycle, text);
  endtask

  // Set up and read the case
  initial begin
    cycle           = 0;
    accepted        = 0;
    out_count       = 0;
    mismatches      = 0;
    errors          = 0;
    stopped         = 1'b0;
    broadcast_procedure = $test$plusargs("broadcast_procedure");
    control_stopped = 1'b0;
    broadcast_open  = 1'b0;
    credit_delay    = '{default: 0};
    first_pop_cycle = 0;
    pop_history     = '0;
    credit_forced   = '0;
    credit_drive    = '0;
    skew_lane       = 0;
    skew_done       = 0;
    in_samples      = '{default: 0};
    out_last        = '{default: 0};
    out_strict      = '{default: 0};

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "LATENCY FAIL: no +case=DIR given");
    end
    if (!$value$plusargs("input_limit=%d", input_limit) || !$value$plusargs("output_limit=%d", output_limit)) begin
      $fatal(1, "LATENCY FAIL: +input_limit and +output_limit must be given");
    end
    lengths = '{default: 32'hffffffff};
    $readmemh({case_dir, "/len.hex"}, lengths);
    quad_count     = int'(lengths[0]);
    expected_count = int'(lengths[1]);
    event_count    = int'(lengths[2]);
    if (lengths[0] === 32'hffffffff || quad_count > MAX_QUADS || expected_count > MAX_QUADS || event_count > MAX_EVENTS) begin
      $fatal(1, "LATENCY FAIL: cannot read %s/len.hex", case_dir);
    end
    $readmemh({case_dir, "/in.hex"}, quads, 0, quad_count - 1);
    $readmemh({case_dir, "/out.hex"}, expected, 0, expected_count - 1);
    $readmemh({case_dir, "/cfg.hex"}, events, 0, event_count - 1);
    $display("case %s: %0d input quads, %0d output quads, %0d events", case_dir, quad_count, expected_count, event_count);
    for (int i = 0; i < event_count; i++) begin
      if (events[i][47:44] inside {4'd2, 4'd3} || events[i][47:44] > 4'd5) begin
        $fatal(1, "LATENCY FAIL: event %0d is of kind %0d, which this bench does not run", i, events[i][47:44]);
      end
    end
    skew_start = expected_count / 8;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_CYCLES * 0.909);
    $display("ERROR watchdog: %0d of %0d quads accepted, %0d of %0d output quads", accepted, quad_count, out_count, expected_count);
    $fatal(1, "LATENCY FAIL: watchdog");
  end

  // Ring bytes coming back
  logic [7:0] ring_return [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_return.push_back(ring_out_data);
    end
  end

  // Send one packet and collect it after its trip around the ring
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [23:0] data,
                             output logic [7:0] header_back, output logic [23:0] data_back);
    logic [7:0] bytes [5];
    int         waited;

    bytes = '{header, address, data[23:16], data[15:8], data[7:0]};
    ring_return.delete();
    foreach (bytes[b]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[b];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;

    waited = 0;
    while (ring_return.size() < 5 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_return.size() < 5) begin
      $fatal(1, "LATENCY FAIL: packet %02h %02h %06h did not come back", header, address, data);
    end
    header_back = ring_return[0];
    data_back   = {ring_return[2], ring_return[3], ring_return[4]};
  endtask

  task automatic ring_read(input int station, input logic [7:0] address, output logic [23:0] value);
    logic [7:0] header_back;

    ring_packet({3'(station), 5'b00000}, address, 24'd0, header_back, value);
  endtask

  // Retry a write that comes back refused
  task automatic ring_write(input int station, input logic [7:0] address, input logic [23:0] value, input bit retry);
    logic [7:0]  header_back;
    logic [23:0] data_back;
    int          tries;

    tries = 0;
    do begin
      ring_packet({3'(station), 5'b10000}, address, value, header_back, data_back);
      tries++;
    end while (retry && header_back[3] && tries < 50);
    if (retry && header_back[3]) begin
      $fatal(1, "LATENCY FAIL: write to station %0d address %02h refused %0d times", station, address, tries);
    end
  endtask

  // Poll STATUS until the station's crossing is done
  task automatic wait_idle(input int station);
    logic [23:0] status;
    int          polls;

    polls = 0;
    do begin
      ring_read(station, ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 200);
    if (status[0] !== 1'b0) begin
      $fatal(1, "LATENCY FAIL: station %0d still busy after %0d polls", station, polls);
    end
  endtask

  function automatic int first_station(input int station);
    return station == 7 ? 1 : station;
  endfunction

  function automatic int last_station(input int station);
    return station == 7 ? 4 : station;
  endfunction

  // Fetch a partition's status until load mode is active
  task automatic wait_load_mode(input int station);
    logic [23:0] fetched;
    int          polls;

    polls = 0;
    do begin
      ring_write(station, ADDR_FETCH, 24'd0, 1'b1);
      wait_idle(station);
      ring_read(station, ADDR_FETCHED, fetched);
      polls++;
    end while (fetched[0] !== 1'b1 && polls < 200);
    if (fetched[0] !== 1'b1) begin
      $fatal(1, "LATENCY FAIL: station %0d never entered load mode", station);
    end
  endtask

  task automatic fetch_check(input logic [79:0] event_word);
    int          station;
    logic [23:0] fetched;

    station = int'(event_word[31:29]);
    if (broadcast_procedure && station == 0) begin
      note_station0(ADDR_FETCH);
    end
    ring_write(station, ADDR_FETCH, {8'd0, event_word[23:8]}, 1'b1);
    wait_idle(station);
    ring_read(station, ADDR_FETCHED, fetched);
    if ((fetched[7:0] & event_word[39:32]) !== event_word[7:0]) begin
      fail($sformatf("station %0d FETCHED %06h, expected %02h under mask %02h",
                     station, fetched, event_word[7:0], event_word[39:32]));
    end
  endtask

  // Stop the input by CONTROL, and fetch station 0's status until it reads stopped
  task automatic open_broadcast();
    logic [23:0] fetched;
    int          polls;

    if (!control_stopped) begin
      ring_write(0, ADDR_CONTROL, 24'd0, 1'b1);
      ring_write(0, ADDR_COMMIT, 24'd0, 1'b1);
      wait_idle(0);
      control_stopped = 1'b1;
    end
    polls = 0;
    do begin
      ring_write(0, ADDR_FETCH, 24'd0, 1'b1);
      wait_idle(0);
      ring_read(0, ADDR_FETCHED, fetched);
      polls++;
    end while (fetched[1] !== 1'b1 && polls < 200);
    if (fetched[1] !== 1'b1) begin
      $fatal(1, "LATENCY FAIL: station 0 never reported the input stopped for a broadcast write");
    end
    broadcast_open = 1'b1;
  endtask

  // Enable the input again before it is driven
  task automatic close_broadcast();
    ring_write(0, ADDR_CONTROL, 24'd1, 1'b1);
    ring_write(0, ADDR_COMMIT, 24'd0, 1'b1);
    wait_idle(0);
    control_stopped = 1'b0;
    broadcast_open  = 1'b0;
  endtask

  // Note the case's station 0 writes that close the way for broadcasts, or
  // take CONTROL back from the bench
  task automatic note_station0(input logic [7:0] address);
    if (address inside {ADDR_COMMIT, ADDR_FETCH, ADDR_CONTROL}) begin
      broadcast_open = 1'b0;
    end
    if (address == ADDR_CONTROL) begin
      control_stopped = 1'b0;
    end
  endtask

  // Held configuration write
  task automatic held_write(input logic [79:0] event_word);
    int station;

    station = int'(event_word[39:37]);
    if (broadcast_procedure && station == 7 && !broadcast_open) begin
      open_broadcast();
    end
    if (broadcast_procedure && station == 0) begin
      note_station0(event_word[31:24]);
    end
    ring_write(station, event_word[31:24], event_word[23:0], 1'b1);
    for (int s = first_station(station); s <= last_station(station); s++) begin
      wait_idle(s);
    end
    if (event_word[31:24] == ADDR_LOAD && event_word[0] && station != 0) begin
      for (int s = first_station(station); s <= last_station(station); s++) begin
        wait_load_mode(s);
      end
    end
  endtask

  // Send the writes made while the input flows, one at a time
  logic [79:0] flow_writes [$];
  bit          ring_busy = 1'b0;

  initial begin : flow
    forever begin
      logic [79:0] event_word;

      wait (flow_writes.size() != 0);
      ring_busy  = 1'b1;
      event_word = flow_writes.pop_front();
      ring_write(int'(event_word[39:37]), event_word[31:24], event_word[23:0], 1'b0);
      ring_busy  = 1'b0;
    end
  end

  // Drive the input and the events
  initial begin : drive
    int next_event;
    bit held;

    #0.1;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("resets released at clk %0d", cycle);

    next_event = 0;
    while (!stopped) begin
      @(negedge clk);

      // Take every event due at this count; held ones stop the input
      held = 1'b0;
      while (!held && !stopped && next_event < event_count && int'(events[next_event][79:48]) == accepted) begin
        logic [79:0] event_word;

        event_word = events[next_event];
        next_event++;
        case (event_word[47:44])
          4'd0: begin
            in_valid = 1'b0;
            held     = 1'b1;
            wait (flow_writes.size() == 0 && !ring_busy);
            held_write(event_word);
          end
          4'd1: begin
            flow_writes.push_back(event_word);
          end
          4'd4: begin
            in_valid = 1'b0;
            held     = 1'b1;
            wait (flow_writes.size() == 0 && !ring_busy);
            fetch_check(event_word);
          end
          default: begin
            in_valid = 1'b0;
            stopped  = 1'b1;
            $display("input stopped after %0d quads at clk %0d", accepted, cycle);
          end
        endcase
      end
      if (held || stopped) begin
        continue;
      end
      if (control_stopped) begin
        close_broadcast();
        continue;
      end

      if (accepted < quad_count) begin
        in_valid = 1'b1;
        in_data  = quads[accepted][69:0];
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  // Measure at every edge, from the values just before it
  always @(posedge clk) begin
    logic [3:0]  credit_next;
    longint      last_cycle;
    bit          input_transfer;

    cycle++;
    input_transfer = (in_valid === 1'b1) && (in_ready === 1'b1);

    // Stamp the quad at the input port
    if (input_transfer) begin
      for (int lane = 0; lane < 4; lane++) begin
        into_plane[lane].push_back('{cycle, in_data[16*lane +: 16]});
      end
      accepted++;
      if (accepted % 2048 == 0) begin
        $display("clk %0d: %0d of %0d quads accepted, %0d output quads", cycle, accepted, quad_count, out_count);
      end
    end

    // Match it at each partition's input pins
    for (int lane = 0; lane < 4; lane++) begin
      if (pin_in_valid[lane] === 1'b1) begin
        stamp_t stamp;
        int     latency;

        if (into_plane[lane].size() == 0) begin
          fail($sformatf("%s.in_valid with no quad accepted", plane_name[lane]));
        end else begin
          stamp   = into_plane[lane].pop_front();
          latency = int'(cycle - stamp.cycle);
          if (pin_in_sample[lane] !== stamp.sample) begin
            fail($sformatf("%s.in_sample %04h, expected %04h", plane_name[lane], pin_in_sample[lane], stamp.sample));
          end
          in_samples[lane]++;
          in_min[lane] = (in_samples[lane] == 1 || latency < in_min[lane]) ? latency : in_min[lane];
          in_max[lane] = (in_samples[lane] == 1 || latency > in_max[lane]) ? latency : in_max[lane];
        end
      end else if (pin_in_valid[lane] !== 1'b0 && rst_n === 1'b1 && cycle > 40) begin
        fail($sformatf("%s.in_valid is %b", plane_name[lane], pin_in_valid[lane]));
      end
    end

    // Stamp each partition's output sample
    for (int lane = 0; lane < 4; lane++) begin
      if (pin_out_valid[lane] === 1'b1) begin
        from_plane[lane].push_back('{cycle, pin_out_sample[lane]});
      end
    end

    // Match the quad at the output port
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      stamp_t stamps [4];
      bit     complete;

      complete = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (from_plane[lane].size() == 0) begin
          complete = 1'b0;
        end
      end
      if (!complete) begin
        fail("out_valid with a lane that no partition sent");
      end else begin
        last_cycle = 0;
        for (int lane = 0; lane < 4; lane++) begin
          stamps[lane] = from_plane[lane].pop_front();
          if (out_data[16*lane +: 16] !== stamps[lane].sample) begin
            fail($sformatf("out_data lane %0d is %04h, %s sent %04h", lane, out_data[16*lane +: 16],
                           plane_name[lane], stamps[lane].sample));
          end
          last_cycle = stamps[lane].cycle > last_cycle ? stamps[lane].cycle : last_cycle;
        end

        // Count a lane only where it came last, so no other lane delayed it
        for (int lane = 0; lane < 4; lane++) begin
          if (stamps[lane].cycle == last_cycle) begin
            int  latency;
            bit  strict;

            latency = int'(cycle - last_cycle);
            strict  = 1'b1;
            for (int other = 0; other < 4; other++) begin
              if (other != lane && stamps[other].cycle == last_cycle) begin
                strict = 1'b0;
              end
            end
            out_last[lane]++;
            out_strict[lane] += strict;
            out_min[lane] = (out_last[lane] == 1 || latency < out_min[lane]) ? latency : out_min[lane];
            out_max[lane] = (out_last[lane] == 1 || latency > out_max[lane]) ? latency : out_max[lane];
          end
        end

        if (out_count < expected_count && out_data !== expected[out_count]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("ERROR [clk %0d] output quad %0d is %016h, the model gives %016h", cycle, out_count,
                     out_data, expected[out_count]);
          end
        end
        out_count++;
      end
    end

    // Learn the credit delay from the first pop, and check it on every lane not overridden
    pop_history = {pop_history[62:0], pop === 1'b1};
    if (pop === 1'b1 && first_pop_cycle == 0) begin
      first_pop_cycle = cycle;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (credit_delay[lane] == 0 && first_pop_cycle != 0 && pin_out_credit[lane] === 1'b1) begin
        credit_delay[lane] = int'(cycle - first_pop_cycle);
        $display("clk %0d: credits reach %s %0d edges after a pop", cycle, plane_name[lane], credit_delay[lane]);
        if (credit_delay[lane] < 2 || credit_delay[lane] > 60) begin
          $fatal(1, "LATENCY FAIL: credit delay %0d is out of range", credit_delay[lane]);
        end
      end
      if (credit_delay[lane] != 0) begin
        logic expected_credit;

        expected_credit = credit_forced[lane] ? credit_drive[lane] : pop_history[credit_delay[lane]];
        if (pin_out_credit[lane] !== expected_credit) begin
          fail($sformatf("%s.out_credit is %b, expected %b", plane_name[lane], pin_out_credit[lane], expected_credit));
        end
      end
    end

    // Withhold credits from one lane so that it comes last, then pay them back
    for (int lane = 0; lane < 4; lane++) begin
      credit_next[lane] = credit_delay[lane] != 0 ? pop_history[credit_delay[lane] - 1] : pin_out_credit[lane];
    end
    if (skew_lane < 4 && credit_delay[skew_lane] != 0) begin
      logic real_next;

      real_next = pop_history[credit_delay[skew_lane] - 1];
      if (!credit_forced[skew_lane] && out_count >= skew_start) begin
        $display("clk %0d: withholding %0d credits from %s", cycle, WITHHELD_CREDITS, plane_name[skew_lane]);
        withheld = WITHHELD_CREDITS;
        owed     = 0;
        repaying = 1'b0;
        credit_forced[skew_lane] = 1'b1;
      end
      if (credit_forced[skew_lane]) begin
        if (!repaying && (out_strict[skew_lane] >= STRICT_QUADS || out_count >= skew_start + 256)) begin
          $display("clk %0d: paying %0d credits back to %s", cycle, owed, plane_name[skew_lane]);
          repaying = 1'b1;
          withheld = 0;
        end

        if (repaying && owed == 0) begin
          credit_forced[skew_lane] = 1'b0;
          skew_done++;
          skew_lane++;
          skew_start = (skew_lane * 2 + 1) * expected_count / 8;
        end else if (real_next && withheld > 0) begin
          credit_next[skew_lane] = 1'b0;
          withheld--;
          owed++;
        end else if (!real_next && repaying && owed > 0) begin
          credit_next[skew_lane] = 1'b1;
          owed--;
        end
      end
    end
    credit_drive <= credit_next;
  end

  // Drive an overridden credit pin between edges. A release first forces the
  // real value, because some simulators keep the last forced value until the
  // driver next changes.
  task automatic override_credit(input int lane, input bit forced, input logic value);
    case ({forced, value})
      2'b11: begin
        case (lane)
          0: force dut.u_plane_nw.out_credit = 1'b1;
          1: force dut.u_plane_ne.out_credit = 1'b1;
          2: force dut.u_plane_sw.out_credit = 1'b1;
          default: force dut.u_plane_se.out_credit = 1'b1;
        endcase
      end
      2'b10: begin
        case (lane)
          0: force dut.u_plane_nw.out_credit = 1'b0;
          1: force dut.u_plane_ne.out_credit = 1'b0;
          2: force dut.u_plane_sw.out_credit = 1'b0;
          default: force dut.u_plane_se.out_credit = 1'b0;
        endcase
      end
      default: begin
        override_credit(lane, 1'b1, value);
        case (lane)
          0: release dut.u_plane_nw.out_credit;
          1: release dut.u_plane_ne.out_credit;
          2: release dut.u_plane_sw.out_credit;
          default: release dut.u_plane_se.out_credit;
        endcase
      end
    endcase
  endtask

  logic [3:0] credit_was_forced = '0;

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (credit_forced[lane] || credit_was_forced[lane]) begin
        override_credit(lane, credit_forced[lane], credit_drive[lane]);
      end
    end
    credit_was_forced = credit_forced;
  end

  // Report
  initial begin : report
    bit same_in;
    bit same_out;

    wait (stopped);
    while (out_count < expected_count || skew_lane < 4) begin
      longint last_progress;
      int     seen;

      seen = out_count;
      last_progress = cycle;
      while (out_count == seen && cycle - last_progress < 200_000) begin
        @(posedge clk);
      end
      if (out_count == seen) begin
        $display("ERROR no output for 200000 cycles: %0d of %0d output quads", out_count, expected_count);
        errors++;
        break;
      end
    end
    repeat (20) @(posedge clk);

    $display("");
    $display("Latency in clk edges (input: port transfer to partition pins; output: partition pins to port, lane last)");
    $display("partition   lane   input quads   min   max   last quads   alone   min   max");
    for (int lane = 0; lane < 4; lane++) begin
      $display("%s  %4d  %12d  %4d  %4d  %11d  %6d  %4d  %4d", plane_name[lane], lane, in_samples[lane], in_min[lane],
               in_max[lane], out_last[lane], out_strict[lane], out_min[lane], out_max[lane]);
    end
    $display("limits: input at most %0d, output at most %0d, equal for all four", input_limit, output_limit);
    $display("output quads: %0d of %0d, %0d differ from the model", out_count, expected_count, mismatches);
    $display("");

    // Judge
    same_in  = 1'b1;
    same_out = 1'b1;
    if (mismatches != 0 || out_count != expected_count) begin
      $display("ERROR output does not match the model");
      errors++;
    end
    if (skew_done != 4) begin
      $display("ERROR credits were withheld from %0d of 4 partitions", skew_done);
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (in_samples[lane] != accepted || in_samples[lane] == 0) begin
        $display("ERROR %s received %0d of %0d quads", plane_name[lane], in_samples[lane], accepted);
        errors++;
      end
      if (out_strict[lane] == 0) begin
        $display("ERROR %s never came last alone at the output", plane_name[lane]);
        errors++;
      end
      if (in_min[lane] != in_max[lane] || in_min[lane] != in_min[0]) same_in = 1'b0;
      if (out_min[lane] != out_max[lane] || out_min[lane] != out_min[0]) same_out = 1'b0;
      if (in_max[lane] > input_limit) begin
        $display("ERROR %s input latency %0d is above %0d", plane_name[lane], in_max[lane], input_limit);
        errors++;
      end
      if (out_max[lane] > output_limit) begin
        $display("ERROR %s output latency %0d is above %0d", plane_name[lane], out_max[lane], output_limit);
        errors++;
      end
    end
    if (!same_in) begin
      $display("ERROR input latency differs between samples or partitions");
      errors++;
    end
    if (!same_out) begin
      $display("ERROR output latency differs between samples or partitions");
      errors++;
    end

    if (errors == 0) begin
      $display("LATENCY PASS: input %0d, output %0d, at all four partitions", in_max[0], out_max[0]);
      $finish;
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
      $fatal(1, "LATENCY FAIL");
    end
  end

endmodule
