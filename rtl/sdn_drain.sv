// Drain of finished blocks

module sdn_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // blocks finished by the overlap-add
  input  logic             finished_valid,
  input  logic             finished_bank,
  input  logic [3:0]       finished_block,

  // blocks whose bank words are free again
  output logic             drained_valid,
  output logic             drained_bank,
  output logic [3:0]       drained_block,

  // bank read port
  output logic             drain_request,
  output logic             drain_bank,
  output logic [7:0]       drain_addr,
  input  logic             drain_grant,
  input  logic [1:0][63:0] drain_rdata,

  // output port registers
  input  logic             out_credit,
  output logic             out_valid,
  output logic [15:0]      out_sample
);

  logic        enable;
  logic        gclk;
  logic        buffer_clk;
  logic        sample_clk;

  logic [1:0][15:0] finished;
  logic        band_active;
  logic        band_select;
  logic [3:0]  block;
  logic [3:0]  word;
  logic        last_word;
  logic        ready;
  logic        moved;
  logic        changed;

  logic        pending;
  logic        pending_bank;
  logic [1:0][63:0] buffer;
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [1:0]  lane;
  logic [4:0]  credits;
  logic        send;
  logic        pop;

  // Pick the bank of the next band from its first finished block
  assign band_select = ~band_active & (finished[0][0] | finished[1][0]);

  // Read the next word while the buffer has room. The block's finished bit is looked up a
  // cycle ahead, so no read is asked for in the cycle after the drain moves to a new block.
  assign drain_request = band_active & ready & ~moved
                       & (2'(buffer_count) + 2'(pending) < 2'd2);
  assign drain_addr    = {word[3:1], block, word[0]};
  assign last_word     = (word == 4'd15);

  // Send one sample a cycle against credit
  assign send = (buffer_count != 2'd0) & (credits != 5'd0);
  assign pop  = send & (lane == 2'd3);

  assign enable = finished_valid | drain_grant | band_select | changed | pending | send
                | out_valid | out_credit | drained_valid | ~rst_n;

  sdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Finished blocks and the drain position
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      finished[0]   <= '0;
      finished[1]   <= '0;
      band_active   <= 1'b0;
      drain_bank    <= 1'b0;
      block         <= 4'd0;
      word          <= 4'd0;
      drained_valid <= 1'b0;
      ready         <= 1'b0;
      moved         <= 1'b0;
      changed       <= 1'b0;
    end else begin
      drained_valid <= drain_grant & last_word;
      ready         <= finished[drain_bank][block];
      moved         <= drain_grant & last_word | band_select;
      changed       <= drain_grant & last_word | band_select | finished_valid;

      if (drain_grant && last_word) begin
        finished[drain_bank][block] <= 1'b0;
      end
      if (finished_valid) begin
        finished[finished_bank][finished_block] <= 1'b1;
      end

      if (band_select) begin
        band_active <= 1'b1;
        drain_bank  <= finished[1][0] & ~finished[0][0];
      end else if (drain_grant && last_word && block == 4'd15) begin
        band_active <= 1'b0;
      end

      if (drain_grant) begin
        word <= word + 4'd1;
        if (last_word) begin
          block <= block + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    drained_bank  <= drain_bank;
    drained_block <= block;
  end

  // Capture the SRAM word into the buffer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= 2'd0;
      lane         <= 2'd0;
    end else begin
      pending <= drain_grant;
      if (pending) begin
        buffer_write <= ~buffer_write;
      end
      if (pop) begin
        buffer_read <= ~buffer_read;
      end
      buffer_count <= buffer_count + 2'(pending) - 2'(pop);
      if (send) begin
        lane <= lane + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    pending_bank <= drain_bank;
  end

  sdn_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer[buffer_write] <= drain_rdata[pending_bank];
  end

  // Output port and credits
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credits   <= 5'd16;
    end else begin
      out_valid <= send;
      credits   <= credits + 5'(out_credit) - 5'(send);
    end
  end

  sdn_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    out_sample <= buffer[buffer_read][16*lane +: 16];
  end

endmodule
