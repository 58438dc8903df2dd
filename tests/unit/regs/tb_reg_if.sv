`timescale 1ps/1ps

module tb_reg_if;

  localparam int TIMEOUT = 400;

  // CLOCKS
  logic cfg_clk  = 1'b0;
  logic core_clk = 1'b0;
  int   cfg_half  = 5000;
  int   core_half = 470;

  initial begin
    forever #(cfg_half) cfg_clk = !cfg_clk;
  end

  initial begin
    #1234;
    forever #(core_half) core_clk = !core_clk;
  end

  // DUT
  logic         cfg_rst_n  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_addr   = 8'd0;
  logic [31:0]  reg_wdata  = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         busy       = 1'b0;
  logic         pil_seen   = 1'b0;
  logic         perr_pulse = 1'b0;
  logic         drop_pulse = 1'b0;
  logic         access;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         hold_wait;
  logic         commit;
  logic [11:0]  active;
  logic         coef_wr_en;
  logic [7:0]   coef_wr_addr;
  logic [191:0] coef_wr_data;

  reg_if u_if (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  reg_file u_file (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .busy         (busy),
    .pil_seen     (pil_seen),
    .perr_pulse   (perr_pulse),
    .drop_pulse   (drop_pulse),
    .hold_wait    (hold_wait),
    .commit       (commit),
    .active       (active),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ps", what, $time);
    end
  endtask

  // MONITORS
  int           ack_rises   = 0;
  int           commits     = 0;
  int           coef_writes = 0;
  int           bad_commits = 0;
  logic         ack_last    = 1'b0;
  logic [7:0]   coef_seen_addr;
  logic [191:0] coef_seen_data;

  always @(negedge cfg_clk) begin
    if (reg_ack && !ack_last) begin
      ack_rises++;
    end
    ack_last <= reg_ack;
  end

  always @(negedge core_clk) begin
    if (commit) begin
      commits++;
      if (busy || pil_seen || !hold_wait) begin
        bad_commits++;
      end
    end
    if (coef_wr_en) begin
      coef_writes++;
      coef_seen_addr = coef_wr_addr;
      coef_seen_data = coef_wr_data;
    end
  end

  // CLOCK STEPS
  task automatic cfg_tick(input int n = 1);
    repeat (n) begin
      @(posedge cfg_clk);
      #1;
    end
  endtask

  task automatic core_tick(input int n = 1);
    repeat (n) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic set_clocks(input int cfg_period, input int core_period);
    cfg_half  = cfg_period / 2;
    core_half = core_period / 2;
    cfg_tick(2);
  endtask

  // RESETS
  task automatic reset_cfg(input int n);
    cfg_tick();
    cfg_rst_n = 1'b0;
    cfg_tick(n);
    cfg_rst_n = 1'b1;
  endtask

  task automatic reset_core(input int n);
    core_tick();
    core_rst_n = 1'b0;
    core_tick();
    busy       = 1'b0;
    pil_seen   = 1'b0;
    core_tick(n - 1);
    core_rst_n = 1'b1;
  endtask

  // MASTER
  int last_latency;

  task automatic raise(input logic write, input logic [7:0] addr, input logic [31:0] data);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
  endtask

  // The master scrambles the bus in the cycle it drops the request.
  task automatic drop();
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic wait_ack(output bit seen);
    int cycles = 0;
    while (!reg_ack && cycles < TIMEOUT) begin
      cfg_tick();
      cycles++;
    end
    last_latency = cycles;
    seen = reg_ack;
  endtask

  task automatic wait_ack_low();
    int cycles = 0;
    while (reg_ack && cycles < TIMEOUT) begin
      cfg_tick();
      cycles++;
    end
    check(!reg_ack, "acknowledge falls after the request");
  endtask

  task automatic transfer(input logic write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    int rises;
    bit seen;
    rises = ack_rises;
    raise(write, addr, data);
    wait_ack(seen);
    check(seen, $sformatf("acknowledge of %s 0x%02h", write ? "write" : "read", addr));
    rdata = reg_rdata;
    drop();
    wait_ack_low();
    cfg_tick();
    check(ack_rises == rises + 1, $sformatf("one acknowledge for 0x%02h", addr));
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused);
  endtask

  task automatic read_check(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    transfer(1'b0, addr, 32'd0, value);
    check(value === expected, $sformatf("read 0x%02h = 0x%08h, expected 0x%08h", addr, value, expected));
  endtask

  // CORE EVENTS
  task automatic pulse_perr(input int n);
    core_tick();
    perr_pulse = 1'b1;
    core_tick(n);
    perr_pulse = 1'b0;
  endtask

  task automatic pulse_drop(input int n);
    core_tick();
    drop_pulse = 1'b1;
    core_tick(n);
    drop_pulse = 1'b0;
  endtask

  // TESTS
  task automatic test_plain(input int cfg_period, input int core_period);
    logic [31:0] data [6];
    int          worst = 0;
    set_clocks(cfg_period, core_period);
    reset_core(40);
    reset_cfg(4);
    read_check(8'h00, 32'h5943_0001);
    read_check(8'h01, 32'h0000_3210);
    read_check(8'h02, 32'h0000_0000);
    write_reg(8'h08, 32'hffff_ffa5);
    read_check(8'h08, 32'h0000_00a5);
    foreach (data[k]) begin
      data[k] = $urandom;
      write_reg(8'h10 + 8'(k), data[k]);
      if (last_latency > worst) begin
        worst = last_latency;
      end
    end
    foreach (data[k]) begin
      read_check(8'h10 + 8'(k), data[k]);
    end
    write_reg(8'h00, 32'h1234_5678);
    read_check(8'h00, 32'h5943_0001);
    read_check(8'h05, 32'd0);
    read_check(8'h16, 32'd0);
    read_check(8'hff, 32'd0);
    read_check(8'h09, 32'd0);
    write_reg(8'h01, 32'hffff_7654);
    read_check(8'h01, 32'h0000_7654);
    check(active == {3'd7, 3'd6, 3'd5, 3'd4}, "active set packed");
    write_reg(8'h01, 32'h0000_0123);
    check(active == {3'd0, 3'd1, 3'd2, 3'd3}, "active set packed again");
    if (cfg_period == 10000 && core_period == 940) begin
      check(worst <= 10, $sformatf("plain write latency %0d cfg cycles", worst));
    end
  endtask

  task automatic test_coef_write();
    logic [191:0] word;
    int           writes;
    for (int k = 0; k < 6; k++) begin
      word[32*k +: 32] = $urandom;
      write_reg(8'h10 + 8'(k), word[32*k +: 32]);
    end
    write_reg(8'h08, 32'h0000_005a);
    writes = coef_writes;
    write_reg(8'h09, 32'd0);
    check(coef_writes == writes + 1, "one coefficient write");
    check(coef_seen_addr == 8'h5a && coef_seen_data == word, "coefficient address and word");
  endtask

  task automatic test_held();
    int  start_commits;
    int  start_writes;
    int  rises;
    bit  seen;
    logic [11:0] old_active;
    old_active        = active;
    start_commits = commits;
    rises         = ack_rises;
    core_tick();
    busy = 1'b1;
    raise(1'b1, 8'h01, 32'h0000_2103);
    core_tick(200);
    check(hold_wait, "held write waits while busy");
    check(!reg_ack && commits == start_commits && active == old_active, "no commit while busy");

    // other accesses are not held while busy
    check(u_if.request && !u_if.core_ack, "request pending in the core");
    core_tick();
    busy     = 1'b0;
    pil_seen = 1'b1;
    core_tick(30);
    check(commits == start_commits && active == old_active, "no commit while a pilot is seen");
    pil_seen = 1'b0;
    busy     = 1'b1;
    core_tick(30);
    check(commits == start_commits, "no commit when busy returns");
    busy = 1'b0;
    core_tick();
    check(commits == start_commits + 1, "commit in the first drained cycle");
    check(active == {3'd2, 3'd1, 3'd0, 3'd3}, "active set after commit");
    wait_ack(seen);
    check(seen, "held write acknowledged after commit");
    drop();
    wait_ack_low();
    check(ack_rises == rises + 1 && commits == start_commits + 1, "one commit and one acknowledge");
    check(bad_commits == 0, "commits only while drained");

    // coefficient write held until busy falls
    start_writes = coef_writes;
    core_tick();
    busy = 1'b1;
    raise(1'b1, 8'h09, 32'd0);
    core_tick(100);
    check(coef_writes == start_writes && !reg_ack, "coefficient write held");
    busy = 1'b0;
    wait_ack(seen);
    check(seen && coef_writes == start_writes + 1, "coefficient write after busy falls");
    drop();
    wait_ack_low();
  endtask

  task automatic test_status();
    read_check(8'h02, 32'd0);
    pulse_perr(3);
    read_check(8'h02, 32'h2);
    read_check(8'h03, 32'd3);
    pulse_drop(5);
    read_check(8'h02, 32'h6);
    read_check(8'h04, 32'd5);
    write_reg(8'h02, 32'h2);
    read_check(8'h02, 32'h4);
    write_reg(8'h02, 32'h9);
    read_check(8'h02, 32'h4);
    write_reg(8'h02, 32'h4);
    read_check(8'h02, 32'h0);
    pulse_perr(1);
    pulse_drop(1);
    write_reg(8'h02, 32'hffff_ffff);
    read_check(8'h02, 32'h0);
    read_check(8'h03, 32'd4);
    read_check(8'h04, 32'd6);

    // an event in the clearing cycle wins
    core_tick();
    drop_pulse = 1'b1;
    write_reg(8'h02, 32'h4);
    drop_pulse = 1'b0;
    read_check(8'h02, 32'h4);
    write_reg(8'h02, 32'h4);
    read_check(8'h02, 32'h0);

    core_tick();
    busy = 1'b1;
    read_check(8'h02, 32'h1);
    busy = 1'b0;

    // saturation
    reset_core(40);
    read_check(8'h03, 32'd0);
    pulse_perr(65534);
    read_check(8'h03, 32'h0000_fffe);
    pulse_perr(1);
    read_check(8'h03, 32'h0000_ffff);
    pulse_perr(20);
    read_check(8'h03, 32'h0000_ffff);
    pulse_drop(70000);
    read_check(8'h04, 32'h0000_ffff);
    read_check(8'h02, 32'h6);
    reset_core(40);
    read_check(8'h02, 32'h0);
    read_check(8'h03, 32'h0);
    read_check(8'h04, 32'h0);
    read_check(8'h01, 32'h3210);
    read_check(8'h08, 32'h0);
    read_check(8'h10, 32'h0);
  endtask

  // The master moves to another address and data after the acknowledge while the request is
  // still high. The replay must write the captured word and must not acknowledge again.
  task automatic test_replay_write(input int settle);
    int  rises;
    bit  seen;
    logic [31:0] word;
    word  = $urandom;
    rises = ack_rises;
    raise(1'b1, 8'h10, word);
    wait_ack(seen);
    check(seen, "write acknowledged old_active the core reset");
    reg_addr  = 8'h11;
    reg_wdata = ~word;
    reset_core(40);
    core_tick(settle);
    check(reg_ack && ack_rises == rises + 1, "reg_ack holds through the replay");
    drop();
    wait_ack_low();
    cfg_tick();
    check(ack_rises == rises + 1, "no second acknowledge after the replay");
    read_check(8'h10, word);
    read_check(8'h11, 32'd0);
  endtask

  // Core reset while the core has not yet acknowledged.
  task automatic test_replay_pending();
    int  rises;
    int  start_commits;
    bit  seen;
    logic [31:0] value;
    rises         = ack_rises;
    start_commits = commits;
    core_tick();
    busy = 1'b1;
    raise(1'b1, 8'h01, 32'h0000_0321);
    core_tick(60);
    check(hold_wait && !reg_ack, "held write waiting old_active the core reset");
    reset_core(40);
    wait_ack(seen);
    check(seen && commits == start_commits + 1, $sformatf("held write replayed after the core reset (%0d commits, ack %0d)", commits - start_commits, seen));
    check(active == {3'd0, 3'd3, 3'd2, 3'd1}, "replayed active set");
    drop();
    wait_ack_low();
    check(ack_rises == rises + 1, "one acknowledge for the replayed held write");

    // a read whose acknowledge came old_active the reset keeps its data
    write_reg(8'h08, 32'h0000_0077);
    rises = ack_rises;
    raise(1'b0, 8'h08, 32'd0);
    wait_ack(seen);
    value = reg_rdata;
    check(seen && value == 32'h77, "read old_active the core reset");
    reset_core(40);
    core_tick(30);
    check(reg_ack && reg_rdata == 32'h77, "read data kept through the replay");
    drop();
    wait_ack_low();
    check(ack_rises == rises + 1, "one acknowledge for the replayed read");
  endtask

  // Sweep the request drop across the end of a core reset and check that the next transfer
  // returns its own data.
  task automatic test_replay_race();
    for (int offset = -8; offset <= 8; offset++) begin
      int  rises;
      bit  seen;
      logic [31:0] word;
      word  = $urandom;
      rises = ack_rises;
      write_reg(8'h12, 32'd0);
      write_reg(8'h08, 32'h0000_0033);
      rises = ack_rises;
      raise(1'b1, 8'h12, word);
      wait_ack(seen);
      reg_addr  = 8'h13;
      reg_wdata = ~word;
      fork
        reset_core(40);
        begin
          core_tick(40 + offset);
          drop();
        end
      join
      wait_ack_low();
      read_check(8'h00, 32'h5943_0001);
      read_check(8'h12, word);
      read_check(8'h13, 32'd0);
      check(ack_rises == rises + 4, $sformatf("acknowledges with drop at reset end %0d", offset));
    end
  endtask

  // A cfg reset drops the request of a held write: the core discards it and no acknowledge comes.
  task automatic test_cfg_reset_held();
    int  rises;
    int  start_commits;
    logic [11:0] old_active;
    old_active        = active;
    rises         = ack_rises;
    start_commits = commits;
    core_tick();
    busy = 1'b1;
    raise(1'b1, 8'h01, 32'h0000_7777);
    core_tick(80);
    check(hold_wait, "held write waiting old_active the cfg reset");
    cfg_tick();
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    cfg_tick(4);
    cfg_rst_n = 1'b1;
    core_tick(10);
    check(!hold_wait && !u_if.core_ack, "core discarded the held write");
    busy = 1'b0;
    core_tick(100);
    check(commits == start_commits && active == old_active, "discarded write never commits");
    check(ack_rises == rises && !reg_ack, "no acknowledge for the discarded write");
    read_check(8'h01, {17'd0, old_active[11:9], 1'b0, old_active[8:6], 1'b0, old_active[5:3], 1'b0, old_active[2:0]});

    // cfg reset with reg_ack high, next access in the first cycle after it
    write_reg(8'h14, 32'hcafe_0014);
    write_reg(8'h15, 32'hbeef_0015);
    raise(1'b0, 8'h14, 32'd0);
    begin
      bit seen;
      wait_ack(seen);
      check(seen && reg_rdata == 32'hcafe_0014, "read old_active the cfg reset");
    end
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    cfg_tick(4);
    check(!reg_ack && reg_rdata == 32'hcafe_0014, "cfg reset clears reg_ack and keeps reg_rdata");
    cfg_rst_n = 1'b1;
    read_check(8'h15, 32'hbeef_0015);

    // a request raised during the cfg reset waits for its end
    cfg_rst_n = 1'b0;
    raise(1'b0, 8'h15, 32'd0);
    cfg_tick(6);
    check(!reg_ack && !u_if.request, "request ignored during the cfg reset");
    cfg_rst_n = 1'b1;
    begin
      bit seen;
      wait_ack(seen);
      check(seen && reg_rdata == 32'hbeef_0015, "request served after the cfg reset");
    end
    drop();
    wait_ack_low();
  endtask

  // MAIN
  initial begin
    set_clocks(10000, 940);
    cfg_tick(2);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;

    test_plain(10000, 940);
    test_plain(10000, 3100);
    test_plain(3300, 940);
    test_plain(2000, 2900);
    test_plain(940, 1000);
    test_plain(10000, 940);

    test_coef_write();
    test_held();
    test_status();
    test_replay_write(0);
    test_replay_write(60);
    test_replay_pending();
    test_replay_race();
    test_cfg_reset_held();

    set_clocks(10000, 2900);
    test_replay_write(20);
    test_cfg_reset_held();
    test_held();

    check(bad_commits == 0, "no commit outside drained cycles");
    $finish;
  end

  initial begin
    #20ms;
    check(1'b0, "watchdog");
    $finish;
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $c("std::exit(1);");
    end
  end

endmodule
