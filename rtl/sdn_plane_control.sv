// Load mode, profile table and ring commands

module sdn_plane_control (
  input  logic        clk,
  input  logic        rst_n,

  // ring commands in the clk domain
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [7:0]  cmd_addr,
  input  logic [23:0] cmd_data,
  output logic        cmd_done,
  output logic [23:0] cmd_rdata,

  // tiles entering the pipeline and leaving the gain
  input  logic        tile_enter,
  input  logic        tile_leave,
  output logic        hold,

  // gain profile port, served first
  input  logic        prof_rd,
  input  logic [5:0]  prof_addr,
  output logic [20:0] prof_rdata
);

  localparam logic [1:0] KIND_PROFILE = 2'd0;
  localparam logic [1:0] KIND_LOAD    = 2'd1;

  logic [2:0]  tiles;
  logic        busy;
  logic        load_request;
  logic        load_active;
  logic        refused;

  logic        command;
  logic        fetch;
  logic        profile_write;
  logic        profile_read;
  logic        fetch_pending;
  logic        sram_ce;
  logic        sram_we;
  logic [5:0]  sram_addr;
  logic [20:0] sram_rdata;

  // Count tiles between the input buffer and the end of the gain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles <= 3'd0;
    end else begin
      tiles <= tiles + 3'(tile_enter) - 3'(tile_leave);
    end
  end

  assign busy = (tiles != 3'd0);
  assign hold = load_request;

  // Take each command once: cmd_valid falls in the cycle after cmd_done
  assign command       = cmd_valid & ~cmd_done & ~fetch_pending;
  assign profile_write = command & (cmd_kind == KIND_PROFILE) & load_active & ~prof_rd;
  assign fetch         = cmd_kind[1];
  assign profile_read  = command & fetch & cmd_data[6] & ~prof_rd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      cmd_done      <= 1'b0;
      load_request  <= 1'b0;
      load_active   <= 1'b0;
      refused       <= 1'b0;
    end else begin
      cmd_done      <= 1'b0;
      fetch_pending <= profile_read;

      // Enter load mode once the plane has no tile up to the gain
      if (load_request && !busy) begin
        load_active <= 1'b1;
      end

      if (fetch_pending) begin
        cmd_done <= 1'b1;
      end else if (command) begin
        case (cmd_kind)
          KIND_PROFILE: begin
            if (!load_active) begin
              refused  <= 1'b1;
              cmd_done <= 1'b1;
            end else if (!prof_rd) begin
              cmd_done <= 1'b1;
            end
          end
          KIND_LOAD: begin
            load_request <= cmd_data[0];
            if (!cmd_data[0]) begin
              load_active <= 1'b0;
            end
            cmd_done <= 1'b1;
          end
          // FETCH, the only other kind
          default: begin
            if (!cmd_data[6]) begin
              if (cmd_data[0]) begin
                refused <= 1'b0;
              end
              cmd_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Capture the fetch answer
  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      cmd_rdata <= {3'd0, sram_rdata};
    end else if (command && fetch && !cmd_data[6]) begin
      cmd_rdata <= {21'd0, refused, busy, load_active};
    end
  end

  // Profile SRAM, gain reads first
  assign sram_ce   = prof_rd | profile_write | profile_read;
  assign sram_we   = ~prof_rd & profile_write;
  assign sram_addr = prof_rd ? prof_addr : (profile_write ? cmd_addr[5:0] : cmd_data[5:0]);

  sdn_sram_64x21 u_profile (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (cmd_data[20:0]),
    .rdata (sram_rdata)
  );

  assign prof_rdata = sram_rdata;

endmodule
