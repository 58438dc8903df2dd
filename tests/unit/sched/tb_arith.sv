module tb_arith;

  // CLOCK
  logic clk = 1'b0;
  bit   running = 1'b1;

  initial begin
    while (running) begin
      #5;
      clk = ~clk;
    end
  end

  int cyc = 0;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // DUT
  logic          rst_n = 1'b0;
  logic          fin_valid = 1'b0;
  logic          fin_pass = 1'b0;
  logic [7:0]    fin_sel = '0;
  logic [1:0]    fin_cand = '0;
  logic          fin_group_end = 1'b0;
  logic          fin_par = 1'b0;
  logic [2:0]    fin_set = '0;
  logic [23:0]   fin_tgt = '0;
  logic          fin_first = 1'b0;
  logic          fin_last = 1'b0;
  logic [2:0]    fin_port = '0;
  logic [3:0]    fin_sym = '0;
  logic [8:0]    fin_rb = '0;
  logic [3:0]    fin_re = '0;
  logic          fin_flag = 1'b0;
  logic [159:0]  lane_acc_i = '0;
  logic [159:0]  lane_acc_q = '0;
  logic [2:0]    win_set0;
  logic [2:0]    win_set1;
  logic [1:0]    win_cand0;
  logic [1:0]    win_cand1;
  logic [31:0]   win_sum0;
  logic [31:0]   win_sum1;
  logic          est_valid;
  logic          est_first;
  logic          est_last;
  logic [2:0]    est_port;
  logic [3:0]    est_sym;
  logic [8:0]    est_rb;
  logic [3:0]    est_re;
  logic [15:0]   est_i;
  logic [15:0]   est_q;
  logic [2:0]    est_win;
  logic [31:0]   est_err;
  logic          est_flag;

  err_select u_err (
    .clk, .rst_n, .fin_valid, .fin_pass, .fin_sel, .fin_cand, .fin_group_end, .fin_par, .fin_set,
    .fin_tgt, .lane_acc_i, .lane_acc_q, .win_set0, .win_set1, .win_cand0, .win_cand1, .win_sum0,
    .win_sum1
  );

  est_out u_est (
    .clk, .rst_n, .fin_valid, .fin_pass, .fin_sel, .fin_first, .fin_last, .fin_port, .fin_sym,
    .fin_rb, .fin_re, .fin_flag, .fin_win_par(fin_par), .lane_acc_i, .lane_acc_q, .win_set0,
    .win_set1, .win_sum0, .win_sum1, .est_valid, .est_first, .est_last, .est_port, .est_sym,
    .est_rb, .est_re, .est_i, .est_q, .est_win, .est_err, .est_flag
  );

  // SCOREBOARD
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("edge %0d: %s", cyc, what);
      end
    end
  endfunction

  // REFERENCE ARITHMETIC
  function automatic longint rnd(longint acc);
    return (acc + 2) >>> 2;
  endfunction

  function automatic longint sat16(longint v);
    return v > 32767 ? 32767 : (v < -32768 ? -32768 : v);
  endfunction

  function automatic longint sq_err(longint x, longint acc);
    longint e;
    e = x - rnd(acc);
    if (e >= 65536 || e <= -65536) begin
      return 64'hffff_ffff;
    end
    return e * e;
  endfunction

  function automatic longint sat32(longint v);
    return v > 64'hffff_ffff ? 64'hffff_ffff : v;
  endfunction

  // ITEM STREAM
  typedef struct {
    bit     valid;
    bit     pass2;
    int     lane;
    int     cand;
    bit     gend;
    int     grp;
    int     set;
    int     x_i;
    int     x_q;
    longint acc_i;
    longint acc_q;
    bit     first;
    bit     last;
    int     port;
    int     sym;
    int     rb;
    int     re;
    bit     flag;
  } item_t;

  item_t  stream[$];
  longint gsum[int][4];
  int     gwin[int];
  int     gset[int][4];
  int     gend_cyc[int];
  int     act[4];
  int     lane_next = 0;

  // Errors at the edges of the 16-bit square and of the split into high and low bytes.
  int edge_errors[16] = '{0, 1, -1, 255, 256, -256, -257, 65535, -65535, 65536, -65536, 65537,
                          -65537, -65281, -65280, 32768};

  function automatic longint pick_acc(int x, int mode);
    case (mode)
      0: return 4 * x + $signed($urandom_range(0, 400)) - 200;
      1: return $signed($urandom_range(0, 1048575)) - 524288;
      2: return (x < 0) ? 524287 : -524288;
      3: return 4 * x + $signed($urandom_range(0, 65536)) - 32768;
      default: return 4 * (x - edge_errors[$urandom_range(0, 15)]);
    endcase
  endfunction

  // One group of pass-1 items. Mode 4 makes every candidate predict alike, so all sums tie, and
  // mode 6 makes candidate 0 exact, so that any error carried into its sum changes the winner.
  function automatic void add_group(int grp, int pilots, int mode);
    for (int c = 0; c < 4; c++) begin
      gsum[grp][c] = 0;
      gset[grp][c] = act[c];
    end
    for (int p = 0; p < pilots; p++) begin
      int x_i;
      int x_q;
      longint tie_i;
      longint tie_q;
      x_i = $signed($urandom_range(0, 4095)) - 2048;
      x_q = $signed($urandom_range(0, 4095)) - 2048;
      tie_i = pick_acc(x_i, 0);
      tie_q = pick_acc(x_q, 0);
      for (int c = 0; c < 4; c++) begin
        item_t it;
        int m;
        it = '{default: 0};
        it.valid = 1'b1;
        it.lane = lane_next;
        lane_next = (lane_next + 1) % 8;
        it.cand = c;
        it.grp = grp;
        it.set = act[c];
        it.x_i = x_i;
        it.x_q = x_q;
        m = (mode == 3) ? $urandom_range(0, 3) : mode;
        if (mode == 6) begin
          it.acc_i = (c == 0) ? 4 * x_i : pick_acc(x_i, 0);
          it.acc_q = (c == 0) ? 4 * x_q : pick_acc(x_q, 0);
        end else if (mode == 5) begin
          it.acc_i = pick_acc(x_i, 5);
          it.acc_q = pick_acc(x_q, $urandom_range(0, 1) ? 5 : 0);
        end else if (mode == 4) begin
          it.acc_i = tie_i;
          it.acc_q = tie_q;
        end else begin
          it.acc_i = pick_acc(x_i, (m == 1 && c == 0) ? 0 : m);
          it.acc_q = pick_acc(x_q, m);
        end
        it.gend = (p == pilots - 1) && (c == 3);
        gsum[grp][c] = sat32(gsum[grp][c] + sat32(sq_err(x_i, it.acc_i) + sq_err(x_q, it.acc_q)));
        stream.push_back(it);
      end
    end
    gwin[grp] = 0;
    for (int c = 1; c < 4; c++) begin
      if (gsum[grp][c] < gsum[grp][gwin[grp]]) begin
        gwin[grp] = c;
      end
    end
  endfunction

  function automatic void add_est(int grp, int count);
    for (int k = 0; k < count; k++) begin
      item_t it;
      int m;
      it = '{default: 0};
      it.valid = 1'b1;
      it.pass2 = 1'b1;
      it.lane = lane_next;
      lane_next = (lane_next + 1) % 8;
      it.grp = grp;
      m = $urandom_range(0, 3);
      it.acc_i = (m == 0) ? pick_acc(0, 2) : pick_acc(0, 1);
      it.acc_q = (m == 1) ? -pick_acc(0, 2) - 1 : pick_acc(0, 1);
      it.first = $urandom_range(0, 1);
      it.last = $urandom_range(0, 1);
      it.port = $urandom_range(0, 7);
      it.sym = $urandom_range(0, 15);
      it.rb = $urandom_range(0, 272);
      it.re = $urandom_range(0, 11);
      it.flag = $urandom_range(0, 1);
      stream.push_back(it);
    end
  endfunction

  function automatic void add_idle(int count);
    item_t it;
    it = '{default: 0};
    for (int k = 0; k < count; k++) begin
      stream.push_back(it);
    end
  endfunction

  // DRIVER AND CHECKER
  // Item k of the stream finishes in the cycle after edge base + k.
  int     base = 0;
  item_t  cur;
  item_t  prev;
  longint pin_i;
  longint pin_q;
  int     held_win;
  longint held_err;

  always @(negedge clk) begin
    int k;
    k = cyc - base;

    // pins registered at this edge from the previous cycle's item
    if (rst_n && k >= 1 && k <= stream.size()) begin
      prev = stream[k - 1];
      if (prev.valid && prev.pass2) begin
        pin_i = sat16(rnd(prev.acc_i));
        pin_q = sat16(rnd(prev.acc_q));
        held_win = gset[prev.grp][gwin[prev.grp]];
        held_err = gsum[prev.grp][gwin[prev.grp]];
        check(est_valid === 1'b1, "est_valid missing");
        check(est_i === 16'(pin_i) && est_q === 16'(pin_q),
              $sformatf("est %0d/%0d, expected %0d/%0d (acc %0d/%0d)", $signed(est_i), $signed(est_q),
                        pin_i, pin_q, prev.acc_i, prev.acc_q));
        check(est_first === prev.first && est_last === prev.last && est_port === 3'(prev.port)
              && est_sym === 4'(prev.sym) && est_rb === 9'(prev.rb) && est_re === 4'(prev.re)
              && est_flag === prev.flag, "est tags");
      end else begin
        check(est_valid === 1'b0, "unexpected est_valid");
      end
      if (k > 1) begin
        check(est_i === 16'(pin_i) && est_q === 16'(pin_q), "est pins did not hold");
        check(est_win === 3'(held_win) && est_err === 32'(held_err),
              $sformatf("est_win/est_err %0d/%0d, expected %0d/%0d", est_win, est_err, held_win, held_err));
      end
    end

    // winners registered six edges after a group's last item
    foreach (gend_cyc[g]) begin
      if (gend_cyc[g] + 6 == cyc) begin
        if (g % 2 != 0) begin
          check(win_set1 === 3'(gset[g][gwin[g]]) && win_cand1 === 2'(gwin[g])
                && win_sum1 === 32'(gsum[g][gwin[g]]),
                $sformatf("group %0d winner %0d sum %0d, expected %0d sum %0d", g, win_cand1, win_sum1,
                          gwin[g], gsum[g][gwin[g]]));
        end else begin
          check(win_set0 === 3'(gset[g][gwin[g]]) && win_cand0 === 2'(gwin[g])
                && win_sum0 === 32'(gsum[g][gwin[g]]),
                $sformatf("group %0d winner %0d sum %0d, expected %0d sum %0d", g, win_cand0, win_sum0,
                          gwin[g], gsum[g][gwin[g]]));
        end
      end
    end

    // drive the item for this cycle
    if (rst_n && k >= 0 && k < stream.size()) begin
      cur = stream[k];
    end else begin
      cur = '{default: 0};
    end
    if (cur.valid && !cur.pass2 && cur.gend) begin
      gend_cyc[cur.grp] = cyc;
    end
    fin_valid <= cur.valid;
    fin_pass <= cur.pass2;
    fin_sel <= cur.valid ? 8'(1 << cur.lane) : 8'($urandom);
    fin_cand <= 2'(cur.cand);
    fin_group_end <= cur.gend;
    fin_par <= 1'(cur.grp % 2);
    fin_set <= 3'(cur.set);
    fin_tgt <= {12'(cur.x_q), 12'(cur.x_i)};
    fin_first <= cur.first;
    fin_last <= cur.last;
    fin_port <= 3'(cur.port);
    fin_sym <= 4'(cur.sym);
    fin_rb <= 9'(cur.rb);
    fin_re <= 4'(cur.re);
    fin_flag <= cur.flag;
    for (int l = 0; l < 8; l++) begin
      lane_acc_i[20*l +: 20] <= (cur.valid && l == cur.lane) ? 20'(cur.acc_i) : 20'($urandom);
      lane_acc_q[20*l +: 20] <= (cur.valid && l == cur.lane) ? 20'(cur.acc_q) : 20'($urandom);
    end
  end

  // SCENARIO
  // Groups follow each other as in the schedule: the next group's pass-1 items start in the
  // cycle after a group end, and a group's pass-2 items come at least 21 slots after it.
  initial begin
    for (int c = 0; c < 4; c++) begin
      act[c] = (5 * c + 3) % 8;
    end
    add_group(0, 6, 0);
    add_group(1, 12, 6);
    add_est(0, 30);
    add_group(2, 18, 3);
    add_est(1, 24);
    add_idle(3);
    add_group(3, 6, 4);
    add_est(2, 40);
    add_group(4, 96, 1);
    add_est(3, 12);
    add_group(5, 36, 2);
    add_est(4, 50);
    add_group(6, 90, 3);
    add_est(5, 20);
    add_group(7, 6, 3);
    add_idle(21);
    add_est(6, 10);
    add_est(7, 80);
    add_idle(5);
    for (int g = 8; g < 40; g++) begin
      add_group(g, 6 * $urandom_range(1, 16), (g % 4 == 1) ? 6 : $urandom_range(0, 5));
      if (g % 4 != 0) begin
        add_est(g - 1, 12 * $urandom_range(2, 6));
      end
    end
    add_idle(21);
    add_est(39, 24);

    // single-pilot groups, so that each candidate sum is one exact square
    for (int g = 40; g < 100; g++) begin
      add_group(g, 1, 5);
      add_idle(20);
      add_est(g - 1, 2);
    end
    add_idle(21);
    add_est(99, 2);
    add_idle(10);

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    base = cyc + 1;
    while (cyc < base + stream.size() + 10) begin
      @(negedge clk);
    end

    begin
      int ties;
      int sats;
      ties = 0;
      sats = 0;
      foreach (gwin[g]) begin
        for (int c = 0; c < 4; c++) begin
          if (c != gwin[g] && gsum[g][c] == gsum[g][gwin[g]]) begin
            ties++;
          end
          if (gsum[g][c] == 64'hffff_ffff) begin
            sats++;
          end
        end
      end
      $display("%0d groups, %0d tied and %0d saturated candidate sums", gwin.num(), ties, sats);
      check(ties > 0 && sats > 0, "no ties or no saturated sums exercised");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "err_select/est_out bench failed");
    end
    running = 1'b0;
  end

  initial begin
    while (running && $time < 2000000) begin
      #1000;
    end
    if (running) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "watchdog expired");
    end
  end

endmodule
