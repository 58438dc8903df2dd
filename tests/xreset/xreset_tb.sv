`timescale 1ps/1ps

module xreset_tb;

  localparam int CORE_LOW_PS  = 470;     // core_clk 941 ps
  localparam int CORE_HIGH_PS = 471;
  localparam int CORE_LEAD_PS = 188;     // inputs change a fifth of a period after the edge
  localparam int CFG_HALF_PS  = 5000;    // cfg_clk 10 ns
  localparam int CFG_START_PS = 3300;
  localparam int CFG_LEAD_PS  = 2000;
  localparam int FIRST_RB     = 7;
  localparam int NRB          = 1;
  localparam int ESTIMATES    = 12 * NRB;
  localparam int FIRST_EST    = 71;      // F + 24 R + D + K after the first pilot
  localparam int CREDIT_EDGE  = 52;      // S + L - F - 4 after the first pilot
  localparam int TIMEOUT_NS   = 12000;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        pil_valid = 1'b0;
  logic        pil_first;
  logic        pil_last;
  logic [2:0]  pil_port;
  logic [3:0]  pil_sym;
  logic [8:0]  pil_rb;
  logic [8:0]  pil_nrb;
  logic [11:0] pil_i;
  logic [11:0] pil_q;
  logic        reg_req = 1'b0;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = 24'd0;

  logic        crd_valid;
  logic        est_valid;
  logic        est_first;
  logic        est_last;
  logic [2:0]  est_port;
  logic [3:0]  est_sym;
  logic [8:0]  est_rb;
  logic [3:0]  est_re;
  logic [15:0] est_i;
  logic [15:0] est_q;
  logic [2:0]  est_win;
  logic [31:0] est_err;
  logic        est_flag;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [23:0] scan_out;

  sylph_ce dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .pil_valid  (pil_valid),
    .pil_first  (pil_first),
    .pil_last   (pil_last),
    .pil_port   (pil_port),
    .pil_sym    (pil_sym),
    .pil_rb     (pil_rb),
    .pil_nrb    (pil_nrb),
    .pil_i      (pil_i),
    .pil_q      (pil_q),
    .crd_valid  (crd_valid),
    .est_valid  (est_valid),
    .est_first  (est_first),
    .est_last   (est_last),
    .est_port   (est_port),
    .est_sym    (est_sym),
    .est_rb     (est_rb),
    .est_re     (est_re),
    .est_i      (est_i),
    .est_q      (est_q),
    .est_win    (est_win),
    .est_err    (est_err),
    .est_flag   (est_flag),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // OPTIONS
  int core_reset_cycles = 41;
  logic [31:0] id_value = 32'h5943_0001;  // the model's ID, from run.sh
  int cfg_reset_cycles  = 4;
  bit idle_x            = 1'b0;
  bit early_pilot       = 1'b0;          // first pilot at the edge that samples core_rst_n high
  bit reset_pilot       = 1'b0;          // a stray pilot at the last edge with core_rst_n low

  initial begin
    void'($value$plusargs("core_reset=%d", core_reset_cycles));
    void'($value$plusargs("id=%h", id_value));
    void'($value$plusargs("cfg_reset=%d", cfg_reset_cycles));
    idle_x      = $test$plusargs("idle_x");
    early_pilot = $test$plusargs("early_pilot");
    reset_pilot = $test$plusargs("reset_pilot");
    $display("core_rst_n low for %0d core_clk edges, cfg_rst_n for %0d cfg_clk edges, idle inputs at %s",
             core_reset_cycles, cfg_reset_cycles, idle_x ? "X" : "0");
    if (early_pilot) begin
      $display("first pilot at the edge that samples core_rst_n high");
    end
    if (reset_pilot) begin
      $display("stray pilot at the last edge with core_rst_n low");
    end
  end

  // RESULTS
  int checks;
  int failures;

  // Icarus 13 gives $isunknown of a concatenation as 1 even when every bit is known.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %0t ps: %s", $time, what);
      end
      if (failures == 200) begin
        finish_run();
      end
    end
  endtask

  // CLOCKS
  initial begin
    forever begin
      #(CORE_LOW_PS) core_clk = 1'b1;
      #(CORE_HIGH_PS) core_clk = 1'b0;
    end
  end

  initial begin
    #(CFG_START_PS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PS) cfg_clk = 1'b0;
      #(CFG_HALF_PS);
    end
  end

  // RESETS
  event core_released;
  event cfg_released;

  // The stray pilot carries a first mark, so a receiver that took it would start a symbol.
  initial begin
    if (reset_pilot && core_reset_cycles > 0) begin
      repeat (core_reset_cycles - 1) @(posedge core_clk);
      #(CORE_LEAD_PS);
      {pil_valid, pil_first, pil_last, pil_port, pil_sym} = {1'b1, 1'b1, 1'b0, 3'd0, 4'd9};
      {pil_rb, pil_nrb, pil_i, pil_q} = {9'd20, 9'd1, 12'h3e8, 12'hc18};
      @(posedge core_clk);
      #(CORE_LEAD_PS);
      idle_pilot();
    end else begin
      repeat (core_reset_cycles) @(posedge core_clk);
      #(CORE_LEAD_PS);
    end
    core_rst_n = 1'b1;
    -> core_released;
  end

  initial begin
    repeat (cfg_reset_cycles) @(posedge cfg_clk);
    #(CFG_LEAD_PS) cfg_rst_n = 1'b1;
    -> cfg_released;
  end

  // CORE MONITOR
  // Outputs are read at the edge, before the design's own updates, as the neighbours sample them.
  int         core_edge;
  int         reset_edges;
  int         live_edges;
  int         credit_edges[$];
  int         estimate_edges[$];
  int         x_control;
  int         x_data;
  int         estimates;
  int         first_edge;                // edge that samples the symbol's first pilot
  logic [3:0] expected_sym;

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n !== 1'b1) begin
      reset_edges++;
      // The reset register takes the pin at the first edge, the gate enables take the registered
      // reset at the second and the gated registers at the third, so the outputs read at the fourth
      // edge are the first that must be zero.
      if (reset_edges >= 4) begin
        check({crd_valid, est_valid, est_first, est_last, est_port, est_sym, est_rb, est_re, est_i,
               est_q, est_win, est_err, est_flag} === '0,
              "est_ and crd_valid outputs not zero during core reset");
      end
    end else begin
      live_edges++;
      if (pil_valid === 1'b1 && pil_first === 1'b1) begin
        first_edge = core_edge;
      end
      // The registered reset holds the outputs one edge past the pin.
      if (live_edges <= 2) begin
        check(est_valid === 1'b0, $sformatf("est_valid not 0 at edge %0d after core reset", live_edges));
        check(crd_valid === 1'b0, $sformatf("crd_valid not 0 at edge %0d after core reset", live_edges));
      end
      if (unknown({crd_valid, est_valid, est_first, est_last, est_flag, scan_out})) begin
        x_control++;
        check(1'b0, $sformatf({"unknown control output at core edge %0d: crd_valid=%b est_valid=%b",
                               " est_first=%b est_last=%b est_flag=%b scan_out=%h"},
                              live_edges, crd_valid, est_valid, est_first, est_last, est_flag,
                              scan_out));
      end else begin
        checks++;
      end
      if (crd_valid === 1'b1) begin
        credit_edges.push_back(core_edge);
      end
      if (est_valid === 1'b1) begin
        check_estimate();
      end
    end
  end

  // PILOT VALUES
  function automatic logic [11:0] pilot_i(input int k);
    return 12'(137 * k - 900);
  endfunction

  function automatic logic [11:0] pilot_q(input int k);
    return 12'(411 - 83 * k);
  endfunction

  // With zero filters every prediction is zero, so the group error is the pilots' own energy.
  function automatic logic [31:0] zero_filter_error();
    longint sum = 0;
    for (int k = 0; k < 6 * NRB; k++) begin
      sum += longint'(signed'(pilot_i(k))) ** 2 + longint'(signed'(pilot_q(k))) ** 2;
    end
    return 32'(sum);
  endfunction

  // ESTIMATES
  bit data_expected = 1'b0;              // set 0 of the coefficient store holds zero filters

  task automatic check_estimate();
    int re;
    re = estimate_edges.size() % ESTIMATES;
    estimate_edges.push_back(core_edge);
    estimates++;
    check(!unknown({est_port, est_sym, est_rb, est_re}), "unknown estimate tag");
    check(est_port === 3'd0 && est_sym === expected_sym && est_rb === 9'(FIRST_RB)
          && est_re === 4'(re),
          $sformatf("estimate tag port %0d sym %0d rb %0d re %0d, expected 0 %0d %0d %0d",
                    est_port, est_sym, est_rb, est_re, expected_sym, FIRST_RB, re));
    check(est_first === (re == 0) && est_last === (re == ESTIMATES - 1) && est_flag === 1'b0,
          $sformatf("estimate %0d marks first=%b last=%b flag=%b", re, est_first, est_last, est_flag));
    if (unknown({est_i, est_q, est_win, est_err})) begin
      x_data++;
    end
    if (data_expected) begin
      check(!unknown({est_i, est_q, est_win, est_err}),
            $sformatf("estimate %0d data unknown: i=%h q=%h win=%h err=%h", re, est_i, est_q, est_win,
                      est_err));
      check(est_i === 16'd0 && est_q === 16'd0 && est_win === 3'd0 && est_err === zero_filter_error(),
            $sformatf("estimate %0d is %0d %0d, set %0d, error %0d, expected 0 0, set 0, error %0d",
                      re, est_i, est_q, est_win, est_err, zero_filter_error()));
    end
  endtask

  // CFG MONITOR
  int cfg_live_edges;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b1) begin
      cfg_live_edges++;
      if (cfg_live_edges == 1) begin
        check(reg_ack === 1'b0, "reg_ack not 0 at the first edge after cfg reset");
      end
      if (unknown(reg_ack)) begin
        x_control++;
        check(1'b0, $sformatf("unknown reg_ack at cfg edge %0d", cfg_live_edges));
      end else begin
        checks++;
      end
    end
  end

  // PILOTS
  task automatic idle_pilot();
    pil_valid = 1'b0;
    if (idle_x) begin
      {pil_first, pil_last, pil_port, pil_sym, pil_rb, pil_nrb, pil_i, pil_q} = 'x;
    end else begin
      {pil_first, pil_last, pil_port, pil_sym, pil_rb, pil_nrb, pil_i, pil_q} = '0;
    end
  endtask

  // One symbol of port 0, sent at the edges after the call.
  task automatic send_symbol(input logic [3:0] sym);
    for (int k = 0; k < 6 * NRB; k++) begin
      pil_valid = 1'b1;
      pil_first = k == 0;
      pil_last  = k == 6 * NRB - 1;
      pil_port  = 3'd0;
      pil_sym   = sym;
      pil_rb    = 9'(FIRST_RB + k / 6);
      pil_nrb   = 9'(NRB);
      pil_i     = pilot_i(k);
      pil_q     = pilot_q(k);
      @(posedge core_clk);
      #(CORE_LEAD_PS);
    end
    idle_pilot();
  endtask

  // REGISTER MASTER
  task automatic idle_register();
    if (idle_x) begin
      {reg_write, reg_addr, reg_wdata} = 'x;
    end else begin
      {reg_write, reg_addr, reg_wdata} = '0;
    end
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
    int cycles;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    check(reg_ack === 1'b1, $sformatf("no reg_ack for address %h", address));
    rdata = reg_rdata;
    #(CFG_LEAD_PS);
    reg_req = 1'b0;
    idle_register();
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 200);
    check(reg_ack === 1'b0, $sformatf("reg_ack stuck high for address %h", address));
    #(CFG_LEAD_PS);
  endtask

  // SEQUENCE
  int          credits = 1;              // the neighbour's count
  logic [31:0] rdata;

  // Estimates of a one-RB symbol leave at consecutive edges.
  task automatic check_timing(input int symbol);
    for (int k = 0; k < ESTIMATES; k++) begin
      check(estimate_edges[ESTIMATES * symbol + k] == first_edge + FIRST_EST + k,
            $sformatf("symbol %0d estimate %0d at pilot edge + %0d, expected + %0d", symbol, k,
                      estimate_edges[ESTIMATES * symbol + k] - first_edge, FIRST_EST + k));
    end
  endtask

  initial begin
    idle_pilot();
    idle_register();
    fork
      begin
        // the pilot is sampled at the first edge after core_rst_n was sampled high, or at that
        // edge itself
        @(core_released);
        if (!early_pilot) begin
          @(posedge core_clk);
          #(CORE_LEAD_PS);
        end
        expected_sym = 4'd0;
        credits--;
        send_symbol(4'd0);
        wait (estimates == ESTIMATES);
      end
      begin
        @(cfg_released);
        transfer(1'b0, 8'h00, '0, rdata);
        check(rdata === id_value, $sformatf("ID read %h", rdata));
      end
    join
    repeat (20) @(posedge core_clk);
    check(credit_edges.size() == 1 && credit_edges[0] == first_edge + CREDIT_EDGE,
          $sformatf("%0d credits, first at pilot edge + %0d", credit_edges.size(),
                    credit_edges.size() > 0 ? credit_edges[0] - first_edge : -1));
    check_timing(0);
    $display("symbol 0: %0d estimates, first at pilot edge + %0d, %0d with unknown data",
             estimate_edges.size(), estimate_edges[0] - first_edge, x_data);
    credits += credit_edges.size();

    // ZERO FILTERS IN SET 0
    transfer(1'b1, 8'h01, 32'h0000_0000, rdata);
    for (int f = 0; f < 32; f++) begin
      transfer(1'b1, 8'h08, 32'(f), rdata);
      transfer(1'b1, 8'h09, '0, rdata);
    end

    // SECOND SYMBOL, WITH REACH-BACK
    @(posedge core_clk);
    #(CORE_LEAD_PS);
    check(credits == 1, $sformatf("neighbour holds %0d credits", credits));
    x_data        = 0;
    data_expected = 1'b1;
    expected_sym  = 4'd1;
    send_symbol(4'd1);
    wait (estimates == 2 * ESTIMATES);
    repeat (20) @(posedge core_clk);
    check_timing(1);
    check(credit_edges.size() == 2, $sformatf("%0d credits after two symbols", credit_edges.size()));
    $display("symbol 1: %0d estimates, first at pilot edge + %0d, %0d with unknown data",
             estimate_edges.size() - ESTIMATES, estimate_edges[ESTIMATES] - first_edge, x_data);

    // no pilot dropped and no protocol error, so a pilot sampled in reset left no trace
    transfer(1'b0, 8'h03, '0, rdata);
    check(rdata === 32'd0, $sformatf("PERR_COUNT %h", rdata));
    transfer(1'b0, 8'h04, '0, rdata);
    check(rdata === 32'd0, $sformatf("DROP_COUNT %h", rdata));
    finish_run();
  end

  initial begin
    #(longint'(TIMEOUT_NS) * 1000);
    check(1'b0, $sformatf("watchdog, %0d estimates, %0d credits", estimate_edges.size(),
                          credit_edges.size()));
    finish_run();
  end

  task automatic finish_run();
    $display("%0d checks, %0d failed, %0d unknown control samples", checks, failures, x_control);
    if (failures == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
    end
    $finish;
  endtask

endmodule
