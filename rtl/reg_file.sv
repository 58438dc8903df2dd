// Core-side control and status registers, held-write commit and event counters.
module reg_file (
  input  logic         clk,
  input  logic         rst_n,

  // access from reg_if
  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  // engine state and events
  input  logic         busy,          // engine not drained
  input  logic         pil_seen,      // pilot in the ingest input register
  input  logic         perr_pulse,
  input  logic         drop_pulse,
  output logic         hold_wait,     // held write waiting, credits held back
  output logic         commit,

  // configuration
  output logic [11:0]  active,        // candidate a set at [3a+2:3a]
  output logic         coef_wr_en,
  output logic [7:0]   coef_wr_addr,
  output logic [191:0] coef_wr_data
);

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_ACTIVE     = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_PERR_COUNT = 8'h03;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h04;
  localparam logic [7:0] ADDR_COEF_ADDR  = 8'h08;
  localparam logic [7:0] ADDR_COEF_WRITE = 8'h09;
  localparam logic [7:0] ADDR_COEF_DATA0 = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h5943_0001;

  // ACCESS DECODE
  logic held;
  logic drained;
  logic write;

  assign held        = access && access_write && (access_addr == ADDR_ACTIVE || access_addr == ADDR_COEF_WRITE);
  assign drained     = !busy && !pil_seen;
  assign hold_wait   = held;
  assign commit      = held && drained;
  assign write       = access && access_write && !held;
  assign access_done = access && (!held || drained);

  // ACTIVE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= {3'd3, 3'd2, 3'd1, 3'd0};
    end else if (commit && access_addr == ADDR_ACTIVE) begin
      active <= {access_wdata[14:12], access_wdata[10:8], access_wdata[6:4], access_wdata[2:0]};
    end
  end

  // STATUS
  // A new event wins over a clear in the same cycle, so no error goes unreported.
  logic perr_seen;
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_seen <= 1'b0;
    end else if (perr_pulse) begin
      perr_seen <= 1'b1;
    end else if (write && access_addr == ADDR_STATUS && access_wdata[1]) begin
      perr_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else if (drop_pulse) begin
      drop_seen <= 1'b1;
    end else if (write && access_addr == ADDR_STATUS && access_wdata[2]) begin
      drop_seen <= 1'b0;
    end
  end

  // COUNTERS
  logic [15:0] perr_count;
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_count <= 16'd0;
    end else if (perr_pulse && perr_count != 16'hffff) begin
      perr_count <= perr_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_pulse && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // COEFFICIENT STAGING
  // A core reset does not clear the staging registers at once. From the reset on they read their
  // reset values, and they take them as the first register transfer after the reset completes. A
  // COEF_WRITE that is that transfer, such as the repeat of one that the reset interrupted, so
  // stores the address and words staged before the reset.
  logic        stale;                   // core reset seen, staging not cleared yet
  logic        stage_clear;
  logic [7:0]  coef_addr;
  logic [5:0][31:0] coef_data;    // COEF_DATA0 to COEF_DATA5

  assign stage_clear = rst_n && stale && access_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b1;
    end else if (access_done) begin
      stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && write && access_addr == ADDR_COEF_ADDR) begin
      coef_addr <= access_wdata[7:0];
    end else if (stage_clear) begin
      coef_addr <= 8'd0;
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_coef_data
    always_ff @(posedge clk) begin
      if (rst_n && write && access_addr == ADDR_COEF_DATA0 + 8'(k)) begin
        coef_data[k] <= access_wdata;
      end else if (stage_clear) begin
        coef_data[k] <= 32'd0;
      end
    end
  end

  assign coef_wr_en   = commit && access_addr == ADDR_COEF_WRITE;
  assign coef_wr_addr = coef_addr;
  assign coef_wr_data = coef_data;

  // READ MUX
  always_comb begin
    case (access_addr)
      ADDR_ID:         access_rdata = ID_VALUE;
      ADDR_ACTIVE:     access_rdata = {17'd0, active[11:9], 1'b0, active[8:6], 1'b0, active[5:3], 1'b0, active[2:0]};
      ADDR_STATUS:     access_rdata = {28'd0, hold_wait, drop_seen, perr_seen, busy};
      ADDR_PERR_COUNT: access_rdata = {16'd0, perr_count};
      ADDR_DROP_COUNT: access_rdata = {16'd0, drop_count};
      ADDR_COEF_ADDR:  access_rdata = stale ? 32'd0 : {24'd0, coef_addr};
      8'h10:           access_rdata = stale ? 32'd0 : coef_data[0];
      8'h11:           access_rdata = stale ? 32'd0 : coef_data[1];
      8'h12:           access_rdata = stale ? 32'd0 : coef_data[2];
      8'h13:           access_rdata = stale ? 32'd0 : coef_data[3];
      8'h14:           access_rdata = stale ? 32'd0 : coef_data[4];
      8'h15:           access_rdata = stale ? 32'd0 : coef_data[5];
      default:         access_rdata = 32'd0;
    endcase
  end

endmodule
