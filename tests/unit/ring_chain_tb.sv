// Configuration ring unit bench

`timescale 1ns/1ps

module ring_chain_tb;

  // Clocks and resets
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n = 1'b0;

  always #2.5 ring_clk = ~ring_clk;
  always #0.4545 clk = ~clk;

  // Ring wiring: top, nw, sw, se, ne
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       hop_valid [5];
  logic [7:0] hop_data [5];
  logic       ring_out_valid;
  logic [7:0] ring_out_data;

  localparam int RING_ORDER [4] = '{0, 2, 3, 1};

  // Top command side
  logic        commit_valid;
  logic [64:0] commit_data;
  logic        commit_done;
  logic        fetch_valid;
  logic [23:0] fetch_data;
  logic        fetch_done;
  logic [23:0] fetch_rdata;

  sdn_top_ring u_top_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (hop_valid[0]),
    .ring_out_data  (hop_data[0]),
    .commit_valid   (commit_valid),
    .commit_data    (commit_data),
    .commit_done    (commit_done),
    .fetch_valid    (fetch_valid),
    .fetch_data     (fetch_data),
    .fetch_done     (fetch_done),
    .fetch_rdata    (fetch_rdata)
  );

  // Partition command sides, indexed by part_id
  logic        cmd_valid [4];
  logic [1:0]  cmd_kind [4];
  logic [7:0]  cmd_addr [4];
  logic [23:0] cmd_data [4];
  logic        cmd_done [4];
  logic [23:0] cmd_rdata [4];

  for (genvar hop = 0; hop < 4; hop++) begin : g_plane
    localparam int PART = RING_ORDER[hop];

    sdn_plane_ring u_plane_ring (
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .clk            (clk),
      .rst_n          (rst_n),
      .part_id        (2'(PART)),
      .ring_in_valid  (hop_valid[hop]),
      .ring_in_data   (hop_data[hop]),
      .ring_out_valid (hop_valid[hop+1]),
      .ring_out_data  (hop_data[hop+1]),
      .cmd_valid      (cmd_valid[PART]),
      .cmd_kind       (cmd_kind[PART]),
      .cmd_addr       (cmd_addr[PART]),
      .cmd_data       (cmd_data[PART]),
      .cmd_done       (cmd_done[PART]),
      .cmd_rdata      (cmd_rdata[PART])
    );
  end

  assign ring_out_valid = hop_valid[4];
  assign ring_out_data = hop_data[4];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ring_chain: ERROR at %0t: %s", $realtime, message);
  endtask

  // Partition consumers answer after a delay, or never while held
  logic        plane_hold [4];
  int          plane_delay [4];
  logic [33:0] plane_log [4][$];

  function automatic logic [23:0] plane_reply(input int part, input logic [23:0] data);
    return 24'hE00000 ^ (24'(part) << 12) ^ {17'd0, data[6:0]};
  endfunction

  for (genvar part = 0; part < 4; part++) begin : g_consumer
    int          waited;
    logic [33:0] first_seen;
    logic        tracking = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        waited <= 0;
        cmd_done[part] <= 1'b0;
      end else begin
        cmd_done[part] <= 1'b0;
        if (cmd_valid[part] && !cmd_done[part] && !plane_hold[part]) begin
          if (waited >= plane_delay[part]) begin
            cmd_done[part] <= 1'b1;
            cmd_rdata[part] <= plane_reply(part, cmd_data[part]);
            plane_log[part].push_back({cmd_kind[part], cmd_addr[part], cmd_data[part]});
            waited <= 0;
          end else begin
            waited <= waited + 1;
          end
        end else if (!cmd_valid[part]) begin
          waited <= 0;
        end
      end
    end

    // Check that a command holds still while valid
    always @(posedge clk) begin
      if (cmd_valid[part]) begin
        if (tracking && first_seen !== {cmd_kind[part], cmd_addr[part], cmd_data[part]}) begin
          fail($sformatf("part %0d command changed while valid", part));
        end
        first_seen <= {cmd_kind[part], cmd_addr[part], cmd_data[part]};
      end
      tracking <= cmd_valid[part];
    end
  end

  // Top consumer
  logic        top_hold = 1'b0;
  int          top_delay = 3;
  int          top_waited;
  logic [3:0]  fetch_value = 4'h5;
  logic [64:0] commit_log [$];
  logic [23:0] fetch_log [$];
  logic [65:0] top_first_seen;
  logic        top_tracking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      top_waited <= 0;
      commit_done <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      commit_done <= 1'b0;
      fetch_done <= 1'b0;
      if ((commit_valid || fetch_valid) && !commit_done && !fetch_done && !top_hold) begin
        if (top_waited >= top_delay) begin
          top_waited <= 0;
          if (commit_valid) begin
            commit_done <= 1'b1;
            commit_log.push_back(commit_data);
          end else begin
            fetch_done <= 1'b1;
            fetch_rdata <= {20'hFFFFF, fetch_value};
            fetch_log.push_back(fetch_data);
          end
        end else begin
          top_waited <= top_waited + 1;
        end
      end else if (!commit_valid && !fetch_valid) begin
        top_waited <= 0;
      end
    end
  end

  always @(posedge clk) begin
    if (commit_valid && fetch_valid) begin
      fail("commit and fetch valid together");
    end
    if (commit_valid || fetch_valid) begin
      if (top_tracking && top_first_seen !== {fetch_valid, commit_data}) begin
        fail("top command changed while valid");
      end
      top_first_seen <= {fetch_valid, commit_data};
    end
    top_tracking <= commit_valid || fetch_valid;
  end

  // Ring driver and monitor
  logic [9:0] transmit [$];
  int         sent_cycle [$];
  logic [7:0] expected [$];
  int         ring_cycle = 0;
  int         bytes_checked = 0;

  always @(posedge ring_clk) begin
    logic [9:0] entry;
    ring_cycle++;
    #0.5;
    ring_in_valid = 1'b0;
    if (transmit.size() > 0) begin
      entry = transmit.pop_front();
      ring_in_valid = entry[8];
      ring_in_data = entry[7:0];
      if (entry[9]) begin
        sent_cycle.push_back(ring_cycle);
      end
    end
  end

  always @(posedge ring_clk) begin
    #1.0;
    if (ring_out_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected byte %h", ring_out_data));
      end else begin
        logic [7:0] want;
        int         cycle;
        want = expected.pop_front();
        cycle = sent_cycle.pop_front();
        bytes_checked++;
        if (ring_out_data !== want) begin
          fail($sformatf("byte %h, expected %h", ring_out_data, want));
        end
        if (ring_cycle - cycle != 5) begin
          fail($sformatf("byte took %0d cycles, expected 5", ring_cycle - cycle));
        end
      end
    end
  end

  function automatic logic [7:0] header(input int station, input bit write, input bit refused = 1'b0);
    return {3'(station), write, refused, 3'b000};
  endfunction

  task automatic packet(input logic [7:0] head, input logic [7:0] address, input logic [23:0] data,
                        input logic [7:0] want_head, input logic [23:0] want_data);
    transmit.push_back({2'b11, head});
    transmit.push_back({2'b11, address});
    transmit.push_back({2'b11, data[23:16]});
    transmit.push_back({2'b11, data[15:8]});
    transmit.push_back({2'b11, data[7:0]});
    expected.push_back(want_head);
    expected.push_back(address);
    expected.push_back(want_data[23:16]);
    expected.push_back(want_data[15:8]);
    expected.push_back(want_data[7:0]);
  endtask

  task automatic read(input int station, input logic [7:0] address, input logic [23:0] want);
    packet(header(station, 1'b0), address, 24'hA5C35A, header(station, 1'b0), want);
  endtask

  task automatic read_passes(input int station, input logic [7:0] address);
    packet(header(station, 1'b0), address, 24'h3C96E1, header(station, 1'b0), 24'h3C96E1);
  endtask

  task automatic write(input int station, input logic [7:0] address, input logic [23:0] data, input bit refused = 1'b0);
    packet(header(station, 1'b1), address, data, header(station, 1'b1, refused), data);
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) transmit.push_back(10'd0);
  endtask

  // Wait until every byte has come back
  task automatic drain();
    int timeout = 0;
    int limit;
    limit = transmit.size() + 400;
    while ((transmit.size() > 0 || expected.size() > 0) && timeout < limit) begin
      @(posedge ring_clk);
      timeout++;
    end
    if (timeout >= limit) begin
      fail("ring did not drain");
      transmit.delete();
      expected.delete();
      sent_cycle.delete();
    end
    repeat (2) @(posedge ring_clk);
  endtask

  // Reset the ring for one cycle, a number of clk cycles after the last byte has entered
  task automatic reset_ring_after(input int phase);
    wait (transmit.size() == 0);
    @(posedge ring_clk);
    repeat (phase) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic settle();
    drain();
    repeat (20) @(posedge ring_clk);
  endtask

  task automatic expect_plane(input int part, input logic [1:0] kind, input logic [7:0] address, input logic [23:0] data);
    logic [33:0] seen;
    if (plane_log[part].size() == 0) begin
      fail($sformatf("part %0d received no command", part));
    end else begin
      seen = plane_log[part].pop_front();
      if (seen !== {kind, address, data}) begin
        fail($sformatf("part %0d received %h, expected %h", part, seen, {kind, address, data}));
      end
    end
  endtask

  task automatic expect_planes_quiet();
    for (int part = 0; part < 4; part++) begin
      if (plane_log[part].size() != 0) begin
        fail($sformatf("part %0d received %0d extra commands", part, plane_log[part].size()));
        plane_log[part].delete();
      end
    end
  endtask

  task automatic expect_commit(input logic [64:0] data);
    if (commit_log.size() != 1) begin
      fail($sformatf("%0d commits arrived, expected one", commit_log.size()));
    end else if (commit_log[0] !== data) begin
      fail($sformatf("commit %h, expected %h", commit_log[0], data));
    end
    commit_log.delete();
  endtask

  function automatic logic [64:0] commit_word(input logic enable, input logic [15:0] s0, input logic [15:0] s1,
                                              input logic [15:0] s2, input logic [15:0] s3);
    return {enable, s3, s2, s1, s0};
  endfunction

  // Station numbers by part_id
  function automatic int station_of(input int part);
    return part + 1;
  endfunction


  // Random traffic against a register model. Writes to a station whose
  // crossing may or may not have ended are postponed with idle cycles, so
  // that every refusal is certain: a header within two cycles of the
  // crossing's last byte is refused, and one twelve cycles (60 ns) later is
  // accepted.
  logic [15:0] model_strength [4];
  logic        model_enable;
  logic [20:0] model_fetched [5];
  logic        model_fresh [5];
  logic        model_pending [5];
  logic [20:0] model_reply [5];
  int          crossing_end [5];
  int          slot;
  logic [33:0] want_plane [4][$];
  logic [64:0] want_commit [$];
  int          refusals;
  int          accepted_crossings;
  int          follow_target = -1;

  task automatic model_reset();
    for (int plane = 0; plane < 4; plane++) begin
      model_strength[plane] = 16'd0;
    end
    model_enable = 1'b1;
    for (int station = 0; station < 5; station++) begin
      model_fetched[station] = '0;
      model_fresh[station] = 1'b0;
      model_pending[station] = 1'b0;
      crossing_end[station] = -100;
    end
  endtask

  // Settle a finished fetch into the model
  task automatic model_settle(input int station);
    if (model_pending[station] && slot >= crossing_end[station] + 12) begin
      model_pending[station] = 1'b0;
      model_fetched[station] = model_reply[station];
      model_fresh[station] = 1'b1;
    end
  endtask

  function automatic bit addresses(input int target, input int station);
    return target == station || (target == 7 && station >= 1);
  endfunction

  function automatic bit crossing_address(input int station, input logic [7:0] address);
    if (station == 0) begin
      return address == 8'h08 || address == 8'h0A;
    end
    return address == 8'h03 || address == 8'h0A || address[7:6] == 2'b01;
  endfunction

  task automatic random_packet();
    int          target;
    bit          write_packet;
    logic [7:0]  address;
    logic [23:0] data;
    logic [23:0] want;
    bit          refused;
    bit          uncertain;
    bit          status_read;
    int          choice;

    target = $urandom_range(0, 7);
    write_packet = $urandom_range(0, 1);
    status_read = 1'b0;

    // Often follow a crossing with a write or a status read at the same station
    if (follow_target >= 0 && $urandom_range(0, 1) == 0) begin
      target = follow_target;
      write_packet = $urandom_range(0, 2) != 0;
      status_read = !write_packet;
    end
    follow_target = -1;
    data = {$urandom} & 24'hFFFFFF;
    choice = $urandom_range(0, 15);
    if (target == 0) begin
      case (choice)
        0, 1, 2, 3, 4: address = 8'(choice + 1);
        5:             address = 8'h05;
        6, 7:          address = 8'h08;
        8:             address = 8'h09;
        9, 10:         address = 8'h0A;
        11:            address = 8'h0B;
        12:            address = 8'h00;
        default:       address = 8'($urandom);
      endcase
    end else begin
      case (choice)
        0, 1:          address = 8'h03;
        2, 3, 4, 5:    address = 8'h40 + 8'($urandom_range(0, 63));
        6, 7:          address = 8'h0A;
        8:             address = 8'h09;
        9:             address = 8'h0B;
        10:            address = 8'h00;
        default:       address = 8'($urandom);
      endcase
    end
    if (status_read) begin
      address = 8'h09;
    end
    if (address == 8'h0A && $urandom_range(0, 1) == 1) begin
      data[6] = 1'b0;
    end

    // Wait out crossings whose end is uncertain
    do begin
      uncertain = 1'b0;
      for (int station = 0; station < 5; station++) begin
        if (addresses(target, station) && slot > crossing_end[station] + 2 && slot < crossing_end[station] + 12) begin
          if (write_packet || address == 8'h09 || address == 8'h0B) begin
            uncertain = 1'b1;
          end
        end
      end
      if (uncertain) begin
        gap(1);
        slot++;
      end
    end while (uncertain);

    for (int station = 0; station < 5; station++) begin
      model_settle(station);
    end

    if (!write_packet) begin
      want = data;
      if (target == 0) begin
        case (address)
          8'h00:   want = 24'h5D4E00;
          8'h01, 8'h02, 8'h03, 8'h04: want = {8'd0, model_strength[address - 1]};
          8'h05:   want = {23'd0, model_enable};
          8'h09:   want = {22'd0, model_fresh[0], slot <= crossing_end[0] + 2};
          8'h0B:   want = {20'd0, model_fetched[0][3:0]};
          default: want = 24'd0;
        endcase
        if (address == 8'h0B) begin
          model_fresh[0] = 1'b0;
        end
      end else if (target <= 4) begin
        case (address)
          8'h00:   want = 24'h5D5000 + 24'(target - 1);
          8'h09:   want = {22'd0, model_fresh[target], slot <= crossing_end[target] + 2};
          8'h0B:   want = {3'd0, model_fetched[target]};
          default: want = 24'd0;
        endcase
        if (address == 8'h0B) begin
          model_fresh[target] = 1'b0;
        end
      end
      packet(header(target, 1'b0), address, data, header(target, 1'b0), want);
      slot += 5;
      return;
    end

    // A write: refused by any addressed station that is still busy
    refused = 1'b0;
    for (int station = 0; station < 5; station++) begin
      if (addresses(target, station) && slot <= crossing_end[station] + 2) begin
        refused = 1'b1;
      end
    end
    if (refused) begin
      refusals++;
    end

    for (int station = 0; station < 5; station++) begin
      if (addresses(target, station) && slot > crossing_end[station] + 2) begin
        if (crossing_address(station, address)) begin
          crossing_end[station] = slot + 4;
          accepted_crossings++;
          follow_target = target;
        end
        if (station == 0) begin
          if (address >= 8'h01 && address <= 8'h04) begin
            model_strength[address - 1] = data[15:0];
          end else if (address == 8'h05) begin
            model_enable = data[0];
          end else if (address == 8'h08) begin
            want_commit.push_back({model_enable, model_strength[3], model_strength[2], model_strength[1], model_strength[0]});
          end else if (address == 8'h0A) begin
            model_fresh[0] = 1'b0;
            model_pending[0] = 1'b1;
            model_reply[0] = {17'd0, fetch_value};
          end
        end else if (crossing_address(station, address)) begin
          if (address == 8'h03) begin
            want_plane[station - 1].push_back({2'd1, address, data});
          end else if (address == 8'h0A) begin
            want_plane[station - 1].push_back({2'd2, address, data});
            model_fresh[station] = 1'b0;
            model_pending[station] = 1'b1;
            model_reply[station] = 21'(plane_reply(station - 1, data));
          end else begin
            want_plane[station - 1].push_back({2'd0, address, data});
          end
        end
      end
    end
    packet(header(target, 1'b1), address, data, header(target, 1'b1, refused), data);
    slot += 5;
  endtask

  task automatic random_traffic(input int packets);
    slot = 0;
    refusals = 0;
    accepted_crossings = 0;
    commit_log.delete();
    fetch_log.delete();
    for (int part = 0; part < 4; part++) begin
      plane_log[part].delete();
      want_plane[part].delete();
    end
    want_commit.delete();

    // Start from an idle ring so that slots match ring cycles
    drain();
    for (int index = 0; index < packets; index++) begin
      random_packet();
      if (follow_target < 0 && $urandom_range(0, 3) == 0) begin
        int idle;
        idle = $urandom_range(1, 4);
        gap(idle);
        slot += idle;
      end
    end
    settle();

    if (commit_log.size() != want_commit.size()) begin
      fail($sformatf("random traffic gave %0d commits, expected %0d", commit_log.size(), want_commit.size()));
    end else begin
      foreach (want_commit[index]) begin
        if (commit_log[index] !== want_commit[index]) begin
          fail($sformatf("random commit %0d is %h, expected %h", index, commit_log[index], want_commit[index]));
        end
      end
    end
    for (int part = 0; part < 4; part++) begin
      if (plane_log[part].size() != want_plane[part].size()) begin
        fail($sformatf("random traffic gave part %0d %0d commands, expected %0d", part,
                       plane_log[part].size(), want_plane[part].size()));
      end else begin
        foreach (want_plane[part][index]) begin
          if (plane_log[part][index] !== want_plane[part][index]) begin
            fail($sformatf("part %0d command %0d is %h, expected %h", part, index,
                           plane_log[part][index], want_plane[part][index]));
          end
        end
      end
      plane_log[part].delete();
    end
    commit_log.delete();
    fetch_log.delete();
    $display("ring_chain: %0d random packets, %0d crossings, %0d refusals", packets, accepted_crossings, refusals);
  endtask

  initial begin
    for (int part = 0; part < 4; part++) begin
      plane_hold[part] = 1'b0;
      plane_delay[part] = 2 + part;
    end

    $display("ring_chain: reset both domains");
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);

    // Identifiers and pass-through
    $display("ring_chain: identifiers and forwarding");
    read(0, 8'h00, 24'h5D4E00);
    for (int part = 0; part < 4; part++) begin
      read(station_of(part), 8'h00, 24'h5D5000 + 24'(part));
    end
    read_passes(5, 8'h00);
    read_passes(6, 8'h09);
    read_passes(7, 8'h00);
    read(0, 8'h33, 24'h000000);
    read(2, 8'h40, 24'h000000);
    drain();

    // Top registers
    $display("ring_chain: top register writes and reads");
    write(0, 8'h01, 24'hAB1234);
    write(0, 8'h02, 24'h002222);
    write(0, 8'h03, 24'h003333);
    write(0, 8'h04, 24'h00F444);
    write(0, 8'h05, 24'hFFFFFE);
    write(0, 8'h06, 24'h777777);
    write(0, 8'h00, 24'h000000);
    read(0, 8'h01, 24'h001234);
    read(0, 8'h02, 24'h002222);
    read(0, 8'h03, 24'h003333);
    read(0, 8'h04, 24'h00F444);
    read(0, 8'h05, 24'h000000);
    read(0, 8'h06, 24'h000000);
    read(0, 8'h00, 24'h5D4E00);
    read(0, 8'h09, 24'h000000);
    read(0, 8'h0B, 24'h000000);
    settle();
    if (commit_log.size() != 0 || fetch_log.size() != 0) begin
      fail("a plain register write crossed");
    end

    // Commit, with a write and a second commit right behind it
    $display("ring_chain: commit, busy refusal and status");
    top_delay = 40;
    write(0, 8'h08, 24'h000000);
    write(0, 8'h01, 24'h009999, 1'b1);
    write(0, 8'h08, 24'h000000, 1'b1);
    read(0, 8'h09, 24'h000001);
    read(0, 8'h01, 24'h001234);
    settle();
    expect_commit(commit_word(1'b0, 16'h1234, 16'h2222, 16'h3333, 16'hF444));
    read(0, 8'h09, 24'h000000);
    write(0, 8'h01, 24'h000101);
    write(0, 8'h05, 24'h000001);
    write(0, 8'h08, 24'h000000);
    settle();
    expect_commit(commit_word(1'b1, 16'h0101, 16'h2222, 16'h3333, 16'hF444));

    // Commit held in the clk domain for a long time
    $display("ring_chain: commit pending until the clk side answers");
    top_hold = 1'b1;
    write(0, 8'h08, 24'h000000);
    settle();
    repeat (40) @(posedge ring_clk);
    write(0, 8'h02, 24'h00ABCD, 1'b1);
    read(0, 8'h09, 24'h000001);
    drain();
    if (commit_log.size() != 0) begin
      fail("held commit completed");
    end
    top_hold = 1'b0;
    settle();
    expect_commit(commit_word(1'b1, 16'h0101, 16'h2222, 16'h3333, 16'hF444));
    read(0, 8'h09, 24'h000000);
    read(0, 8'h02, 24'h002222);
    drain();

    // Posted status fetch at the top
    $display("ring_chain: top fetch");
    fetch_value = 4'hA;
    write(0, 8'h0A, 24'h000001);
    read(0, 8'h09, 24'h000001);
    settle();
    if (fetch_log.size() != 1 || fetch_log[0] !== 24'h000001) begin
      fail("top fetch did not arrive with its data");
    end
    fetch_log.delete();
    read(0, 8'h09, 24'h000002);
    read(0, 8'h0B, 24'h00000A);
    read(0, 8'h09, 24'h000000);
    read(0, 8'h0B, 24'h00000A);
    write(0, 8'h0A, 24'h000000);
    settle();
    read(0, 8'h09, 24'h000002);
    write(0, 8'h0A, 24'h000000);
    read(0, 8'h09, 24'h000001);
    settle();
    read(0, 8'h09, 24'h000002);
    fetch_log.delete();
    drain();

    // Partition writes and posted reads
    $display("ring_chain: partition load, profile and fetch at every station");
    for (int part = 0; part < 4; part++) begin
      write(station_of(part), 8'h03, 24'h000001);
      settle();
      expect_plane(part, 2'd1, 8'h03, 24'h000001);
      write(station_of(part), 8'h40 + 8'(part), 24'hF00000 + 24'(part));
      settle();
      expect_plane(part, 2'd0, 8'h40 + 8'(part), 24'hF00000 + 24'(part));
      write(station_of(part), 8'h7F, 24'h1FFFFF);
      settle();
      expect_plane(part, 2'd0, 8'h7F, 24'h1FFFFF);
      write(station_of(part), 8'h0A, 24'h000040 + 24'(part));
      settle();
      expect_plane(part, 2'd2, 8'h0A, 24'h000040 + 24'(part));
      read(station_of(part), 8'h09, 24'h000002);
      read(station_of(part), 8'h0B, plane_reply(part, 24'h000040 + 24'(part)) & 24'h1FFFFF);
      read(station_of(part), 8'h09, 24'h000000);
      write(station_of(part), 8'h0A, 24'h000000);
      settle();
      expect_plane(part, 2'd2, 8'h0A, 24'h000000);
      read(station_of(part), 8'h09, 24'h000002);
      write(station_of(part), 8'h0A, 24'h000001);
      read(station_of(part), 8'h09, 24'h000001);
      settle();
      expect_plane(part, 2'd2, 8'h0A, 24'h000001);
      read(station_of(part), 8'h09, 24'h000002);
      read(station_of(part), 8'h0B, plane_reply(part, 24'h000001) & 24'h1FFFFF);
      read(station_of(part), 8'h09, 24'h000000);
      write(station_of(part), 8'h05, 24'h123456);
      write(station_of(part), 8'h3F, 24'h123456);
      write(station_of(part), 8'h80, 24'h123456);
      settle();
    end
    expect_planes_quiet();

    // Broadcast
    $display("ring_chain: broadcast writes");
    write(7, 8'h55, 24'h0ABCDE);
    settle();
    for (int part = 0; part < 4; part++) begin
      expect_plane(part, 2'd0, 8'h55, 24'h0ABCDE);
    end
    write(7, 8'h03, 24'h000000);
    settle();
    for (int part = 0; part < 4; part++) begin
      expect_plane(part, 2'd1, 8'h03, 24'h000000);
    end
    write(7, 8'h01, 24'h000042);
    read_passes(7, 8'h09);
    read(0, 8'h01, 24'h000101);
    settle();
    expect_planes_quiet();

    // One busy partition refuses its own writes and a broadcast
    $display("ring_chain: refusal by a busy partition");
    plane_hold[2] = 1'b1;
    write(station_of(2), 8'h41, 24'h000011);
    settle();
    write(station_of(2), 8'h42, 24'h000022, 1'b1);
    write(station_of(2), 8'h05, 24'h000022, 1'b1);
    read(station_of(2), 8'h09, 24'h000001);
    read(station_of(2), 8'h00, 24'h5D5002);
    write(7, 8'h43, 24'h000033, 1'b1);
    write(station_of(1), 8'h44, 24'h000044, 1'b1);
    settle();
    write(station_of(1), 8'h44, 24'h000044);
    settle();
    expect_plane(0, 2'd0, 8'h43, 24'h000033);
    expect_plane(1, 2'd0, 8'h43, 24'h000033);
    expect_plane(3, 2'd0, 8'h43, 24'h000033);
    expect_plane(1, 2'd0, 8'h44, 24'h000044);
    plane_hold[2] = 1'b0;
    settle();
    expect_plane(2, 2'd0, 8'h41, 24'h000011);
    expect_planes_quiet();
    read(station_of(2), 8'h09, 24'h000000);
    drain();

    // A gap ends a packet
    $display("ring_chain: a gap inside a packet");
    transmit.push_back({2'b11, header(0, 1'b1)});
    transmit.push_back({2'b11, 8'h01});
    transmit.push_back({2'b11, 8'h77});
    expected.push_back(header(0, 1'b1));
    expected.push_back(8'h01);
    expected.push_back(8'h77);
    gap(1);
    read(0, 8'h01, 24'h000101);
    drain();

    // Ring reset while a commit waits in the clk domain
    $display("ring_chain: ring reset during a pending commit");
    top_hold = 1'b1;
    write(0, 8'h01, 24'h001111);
    write(0, 8'h08, 24'h000000);
    drain();
    wait (commit_valid);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    transmit.push_back({2'b11, header(0, 1'b1)});
    transmit.push_back({2'b11, 8'h02});
    expected.push_back(header(0, 1'b1));
    expected.push_back(8'h02);
    gap(2);
    repeat (3) @(negedge ring_clk);
    if (commit_valid) begin
      fail("commit still valid during the ring reset");
    end
    ring_rst_n = 1'b1;
    top_hold = 1'b0;
    read(0, 8'h01, 24'h000000);
    read(0, 8'h02, 24'h000000);
    read(0, 8'h05, 24'h000001);
    read(0, 8'h09, 24'h000000);
    write(0, 8'h04, 24'h004444);
    write(0, 8'h08, 24'h000000);
    settle();
    expect_commit(commit_word(1'b1, 16'h0000, 16'h0000, 16'h0000, 16'h4444));
    read(0, 8'h09, 24'h000000);
    drain();

    // Ring reset at every phase of a commit and a fetch
    $display("ring_chain: ring reset at each phase of a crossing");
    top_delay = 2;
    for (int phase = 0; phase < 64; phase++) begin
      if (phase % 2 == 0) begin
        write(0, 8'h08, 24'h000000);
      end else begin
        write(0, 8'h0A, 24'h000000);
      end
      reset_ring_after(phase);
      commit_log.delete();
      fetch_log.delete();
      write(0, 8'h03, 24'h000000 + 24'(phase));
      write(0, 8'h08, 24'h000000);
      read(0, 8'h09, 24'h000001);
      settle();
      expect_commit(commit_word(1'b1, 16'h0000, 16'h0000, 16'(phase), 16'h0000));
      if (fetch_log.size() != 0) begin
        fail("a fetch completed after the commit that followed the reset");
      end
      read(0, 8'h09, 24'h000000);
      drain();
    end

    // Ring reset at each phase of a partition crossing
    $display("ring_chain: ring reset at each phase of a partition crossing");
    for (int phase = 0; phase < 64; phase++) begin
      write(station_of(3), 8'h0A, 24'h000040);
      reset_ring_after(phase);
      repeat (4) @(posedge ring_clk);
      plane_log[3].delete();
      write(station_of(3), 8'h60, 24'h000000 + 24'(phase));
      settle();
      expect_plane(3, 2'd0, 8'h60, 24'(phase));
      read(station_of(3), 8'h09, 24'h000000);
      drain();
    end
    expect_planes_quiet();

    // Main reset while a commit waits
    $display("ring_chain: main reset during a pending commit");
    top_hold = 1'b1;
    top_delay = 3;
    write(0, 8'h02, 24'h000202);
    write(0, 8'h08, 24'h000000);
    drain();
    wait (commit_valid);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    if (commit_valid || fetch_valid) begin
      fail("command valid during the main reset");
    end
    read(0, 8'h09, 24'h000001);
    read(0, 8'h02, 24'h000202);
    drain();
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    if (!commit_valid) begin
      fail("commit not offered again after the main reset");
    end
    top_hold = 1'b0;
    settle();
    expect_commit(commit_word(1'b1, 16'h0000, 16'h0202, 16'h0000, 16'h0000));
    read(0, 8'h09, 24'h000000);
    drain();

    // Main reset while a partition fetch waits
    $display("ring_chain: main reset during a pending partition fetch");
    plane_hold[1] = 1'b1;
    write(station_of(1), 8'h0A, 24'h000045);
    drain();
    wait (cmd_valid[1]);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    plane_hold[1] = 1'b0;
    settle();
    expect_plane(1, 2'd2, 8'h0A, 24'h000045);
    read(station_of(1), 8'h09, 24'h000002);
    read(station_of(1), 8'h0B, plane_reply(1, 24'h000045) & 24'h1FFFFF);
    drain();
    expect_planes_quiet();

    // Random traffic from a clean ring
    $display("ring_chain: random traffic");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    model_reset();
    top_delay = 2;
    fetch_value = 4'h6;
    random_traffic(600);

    // Ring reset clears the fetched value
    $display("ring_chain: ring reset clears the read registers");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    read(station_of(1), 8'h0B, 24'h000000);
    read(0, 8'h0B, 24'h000000);
    read(0, 8'h05, 24'h000001);
    drain();

    $display("ring_chain: %0d bytes checked, %0d errors", bytes_checked, errors);
    if (errors == 0 && bytes_checked > 1000) begin
      $display("ring_chain: PASS");
    end else begin
      $display("ring_chain: FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("ring_chain: FAIL (watchdog)");
    $finish;
  end

endmodule
