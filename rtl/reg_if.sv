// Four-phase register port and its crossing between cfg_clk and core_clk.
module reg_if (
  // cfg_clk side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core_clk side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,        // access offered to the register file
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,   // access completes at the next edge
  input  logic [31:0] access_rdata
);

  // CFG PIN REGISTERS
  logic        req_pin;
  logic        write_pin;
  logic [7:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        request;       // request to the core
  logic        ack_sync;      // core acknowledge, synchronized
  logic        capture_open;
  logic [31:0] rdata_hold;    // core read data

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  // Direction, address and data load together with the rising request and then hold until the
  // transfer has ended, so a replay after a core reset sees the same access.
  assign capture_open = !req_pin && !request && !reg_ack;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_pin <= 1'b0;
      addr_pin  <= 8'd0;
      wdata_pin <= 32'd0;
    end else if (capture_open) begin
      write_pin <= reg_write;
      addr_pin  <= reg_addr;
      wdata_pin <= reg_wdata;
    end
  end

  // CFG HANDSHAKE
  // reg_ack is own state. It rises on the first acknowledge of a request and falls only after the
  // request has dropped and the core acknowledge is seen low, so a replayed acknowledge neither
  // repeats nor ends a transfer.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else if (!request && !reg_ack && req_pin && !ack_sync) begin
      request <= 1'b1;
    end else if (request && reg_ack && !req_pin) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (request && !reg_ack && ack_sync) begin
      reg_ack <= 1'b1;
    end else if (!request && reg_ack && !ack_sync) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (request && !reg_ack && ack_sync && !write_pin) begin
      reg_rdata <= rdata_hold;
    end
  end

  // CROSSINGS
  logic request_core;
  logic core_ack;

  sync_2ff #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_2ff #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // CORE CAPTURE
  logic pending;
  logic take;

  assign take = request_core && !pending && !core_ack;

  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= write_pin;
      access_addr  <= addr_pin;
      access_wdata <= wdata_pin;
    end
  end

  // CORE HANDSHAKE
  // A falling request cancels a pending access, which discards a held write after a cfg reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (access_done || !request_core) begin
      pending <= 1'b0;
    end
  end

  assign access = pending && request_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else if (access_done) begin
      core_ack <= 1'b1;
    end else if (!request_core) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_done && !access_write) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
