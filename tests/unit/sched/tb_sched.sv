module tb_sched;

  localparam int D = 20;
  localparam int F = 12;

  // CLOCKS
  logic clk = 1'b0;
  bit   running = 1'b1;

  initial begin
    while (running) begin
      #5;
      clk = ~clk;
    end
  end

  int cyc = 0;                           // number of the last rising edge

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         clk_dp;
  logic         dp_latch;
  logic         pil_valid = 1'b0;
  logic         rx_busy = 1'b0;
  logic         sym_start = 1'b0;
  logic [2:0]   sym_port = '0;
  logic [3:0]   sym_sym = '0;
  logic [8:0]   sym_first_rb = '0;
  logic [8:0]   sym_nrb = '0;
  logic         sym_store = 1'b0;
  logic         sym_prev_en = 1'b0;
  logic [10:0]  sym_prev_lo = '0;
  logic [10:0]  sym_prev_hi = '0;
  logic [8:0]   tag_err_rb0 = 9'd511;
  logic [8:0]   tag_err_rb1 = 9'd511;
  logic         credit_sent;
  logic [11:0]  active = 12'o5716;
  logic         d_valid;
  logic         d_pass;
  logic [10:0]  d_base_g;
  logic [2:0]   d_zero;
  logic [10:0]  d_tgt_g;
  logic         d_cur_store;
  logic         d_prev_en;
  logic [10:0]  d_prev_lo;
  logic [10:0]  d_prev_hi;
  logic         coef_ce;
  logic [7:0]   coef_addr;
  logic [7:0]   lane_load;
  logic [23:0]  w_tgt = '0;
  logic [2:0]   win_set0 = '0;
  logic [2:0]   win_set1 = '0;
  logic         fin_valid;
  logic         fin_pass;
  logic [2:0]   fin_lane;
  logic [7:0]   fin_sel;
  logic [1:0]   fin_cand;
  logic         fin_group_end;
  logic         fin_par;
  logic [2:0]   fin_set;
  logic [23:0]  fin_tgt;
  logic [8:0]   fin_rb;
  logic [3:0]   fin_re;
  logic         fin_first;
  logic         fin_last;
  logic [2:0]   fin_port;
  logic [3:0]   fin_sym;
  logic         fin_flag;
  logic         fin_win_par;
  logic         crd_valid;
  logic         hold_wait = 1'b0;
  logic         commit = 1'b0;
  logic         busy;
  logic [7:0]   lane_en;
  logic         err_en;
  logic         est_en;
  logic         ing_en;
  logic         dp_en;

  // The datapath runs on its gated clock, so a missing enable shows up as a wrong item.
  always @(negedge clk) begin
    dp_latch <= dp_en;
  end

  assign clk_dp = clk & dp_latch;

  sched dut (.*);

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

  // REFERENCE SCHEDULE
  typedef struct {
    int pass;                            // 0 empty, 1, 2
    int grp;
    int gid;                             // group number over the run
    int base;
    int zero;
    int tgt;
    int flt;
    int cand;
    int gend;
    int rb;
    int re;
    int first;
    int last;
    int flag;
    int sid;
  } item_t;

  typedef struct {
    int R;
    int first_rb;
    int port;
    int sym;
    int store;
    int prev_en;
    int prev_lo;
    int prev_hi;
    int err_rb;
    int t0;
    int S;
    int L;
    int G;
  } sym_t;

  sym_t  syms[int];
  item_t seq[$];
  int    gsize[$];
  int    gfirst[$];

  function automatic int groups(int R);
    if (R <= 3) begin
      return 1;
    end
    return ((R + 16) / 16 > 2) ? (R + 16) / 16 : 2;
  endfunction

  function automatic int clamp(int v, int lo, int hi);
    return v < lo ? lo : (v > hi ? hi : v);
  endfunction

  function automatic item_t make_p1(sym_t s, int g, int i, int gid0, int sid);
    item_t it;
    int n;
    int N;
    int c;
    N = 6 * s.R;
    n = 6 * gfirst[g] + i / 4;
    c = clamp(n, 2, N - 3);
    it = '{default: 0};
    it.pass = 1;
    it.grp = g;
    it.gid = gid0 + g;
    it.sid = sid;
    it.base = 6 * s.first_rb + c - 2;
    it.zero = n - c + 2;
    it.tgt = 6 * s.first_rb + n;
    it.cand = i % 4;
    it.gend = (i == 24 * gsize[g] - 1);
    if (n < 2) begin
      it.flt = 18 + n;
    end else if (n >= N - 2) begin
      it.flt = 20 + n - (N - 2);
    end else begin
      it.flt = n % 6;
    end
    return it;
  endfunction

  function automatic item_t make_p2(sym_t s, int g, int i, int gid0, int sid);
    item_t it;
    int sre;
    int N;
    int h;
    int c;
    N = 6 * s.R;
    sre = 12 * gfirst[g] + i;
    h = (sre == 0) ? -1 : (sre - 1) / 2;
    c = clamp(h, 2, N - 4);
    it = '{default: 0};
    it.pass = 2;
    it.grp = g;
    it.gid = gid0 + g;
    it.sid = sid;
    it.base = 6 * s.first_rb + c - 2;
    it.rb = s.first_rb + sre / 12;
    it.re = sre % 12;
    it.first = (sre == 0);
    it.last = (sre == 12 * s.R - 1);
    it.flag = (gfirst[g] + gsize[g] >= s.err_rb);
    if (sre <= 4) begin
      it.flt = 22 + sre;
    end else if (sre >= 2 * N - 5) begin
      it.flt = 27 + sre - (2 * N - 5);
    end else begin
      it.flt = 6 + sre % 12;
    end
    return it;
  endfunction

  function automatic void add_p1(sym_t s, int g, int from, int to, int gid0, int sid);
    for (int i = from; i < to; i++) begin
      seq.push_back(make_p1(s, g, i, gid0, sid));
    end
  endfunction

  function automatic void add_p2(sym_t s, int g, int from, int to, int gid0, int sid);
    for (int i = from; i < to; i++) begin
      seq.push_back(make_p2(s, g, i, gid0, sid));
    end
  endfunction

  // Builds seq for one symbol exactly as the plan lists it.
  function automatic void build(sym_t s, int gid0, int sid);
    int G;
    int q;
    int u;
    item_t gap;
    G = groups(s.R);
    q = s.R / G;
    u = s.R % G;
    seq.delete();
    gsize.delete();
    gfirst.delete();
    for (int g = 0; g < G; g++) begin
      gsize.push_back(g < G - u ? q : q + 1);
      gfirst.push_back(g == 0 ? 0 : gfirst[g-1] + gsize[g-1]);
    end
    gap = '{default: 0};
    add_p1(s, 0, 0, 24 * gsize[0], gid0, sid);
    if (G == 1) begin
      for (int k = 0; k < D; k++) begin
        seq.push_back(gap);
      end
    end else begin
      for (int g = 0; g < G - 1; g++) begin
        add_p1(s, g + 1, 0, D, gid0, sid);
        add_p2(s, g, 0, 12 * gsize[g] - D, gid0, sid);
        add_p1(s, g + 1, D, 24 * gsize[g+1], gid0, sid);
        add_p2(s, g, 12 * gsize[g] - D, 12 * gsize[g], gid0, sid);
      end
    end
    add_p2(s, G - 1, 0, 12 * gsize[G-1], gid0, sid);
  endfunction

  // EXPECTED EVENTS BY EDGE
  item_t exp_desc[int];
  item_t exp_coef[int];
  int    exp_lane[int];
  item_t exp_fin[int];
  bit    exp_crd[int];
  int    win_evt[int];                   // group number resolved at this edge
  int    gval[int];                      // winner set of each group number
  int    gpar[int];
  int    need_lane[int];
  bit    need_err[int];
  bit    need_est[int];
  bit    need_ing[int];
  int    wt[int];

  int    reset_edge = 0;                 // last edge that sampled rst_n low
  int    s_end = 0;                      // S + L of the last symbol since reset
  int    next_sid = 0;
  int    next_gid = 0;
  int    credits = 1;
  int    credit_edge = 0;
  int    last_sid = -1;
  int    n_waited = 0;                   // symbols that waited for the lanes
  int    n_chained = 0;                  // symbols that started exactly at S_prev + L_prev

  function automatic int pilot_value(int g, int sid);
    return (g * 40503 + sid * 7919 + 12345) & 24'hffffff;
  endfunction

  function automatic int lane_of(int e);
    return (e - reset_edge) & 7;
  endfunction

  // Registers a symbol whose first pilot was sampled at edge t0.
  function automatic void schedule(inout sym_t s, input int t0);
    int sid;
    int S;
    int L;
    sid = next_sid++;
    build(s, next_gid, sid);
    S = (t0 + F > s_end) ? t0 + F : s_end;
    if (t0 + F < s_end) begin
      n_waited++;
    end else if (t0 + F == s_end) begin
      n_chained++;
    end
    L = seq.size();
    s.t0 = t0;
    s.S = S;
    s.L = L;
    s.G = gsize.size();
    syms[sid] = s;
    for (int j = 0; j < L; j++) begin
      item_t it;
      it = seq[j];
      if (it.pass == 0) begin
        continue;
      end
      exp_desc[S + j - 8] = it;
      exp_coef[S + j - 1] = it;
      exp_lane[S + j + 2] = lane_of(S + j);
      exp_fin[S + j + 13] = it;
      for (int e = S + j - 7; e <= S + j + 3; e++) begin
        need_ing[e] = 1'b1;
      end
      for (int e = S + j + 3; e <= S + j + 14; e++) begin
        need_lane[e] = (need_lane.exists(e) ? need_lane[e] : 0) | (1 << lane_of(S + j));
      end
      if (it.pass == 1) begin
        for (int e = S + j + 14; e <= S + j + 19; e++) begin
          need_err[e] = 1'b1;
        end
        if (it.gend) begin
          win_evt[S + j + 19] = it.gid;
          gpar[it.gid] = it.grp % 2;
        end
      end else begin
        need_est[S + j + 14] = 1'b1;
        need_est[S + j + 15] = 1'b1;
      end
    end
    exp_crd[S + L - 17] = 1'b1;
    next_gid += gsize.size();
    s_end = S + L;
    last_sid = sid;
  endfunction

  function automatic void forget();
    exp_desc.delete();
    exp_coef.delete();
    exp_lane.delete();
    exp_fin.delete();
    exp_crd.delete();
    win_evt.delete();
    need_lane.delete();
    need_err.delete();
    need_est.delete();
    need_ing.delete();
    wt.delete();
    s_end = 0;
    credits = 1;
  endfunction

  // CHECKER
  // Runs after every rising edge: checks what the edge registered and drives the inputs that the
  // neighbouring units would register at the same edge.
  bit hold_prev = 1'b0;
  bit commit_prev = 1'b0;
  bit owed = 1'b0;
  bit held = 1'b0;
  int held_credits = 0;

  logic rst_q = 1'b0;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  always @(negedge clk) begin
    int e;
    e = cyc;
    hold_prev = hold_wait;
    commit_prev = commit;
    if (!rst_q) begin
      reset_edge = e;
      check(!d_valid && !coef_ce && !crd_valid && lane_load == 0 && !fin_valid,
            "outputs not cleared by reset");
      check(lane_en == 8'hff && err_en && est_en && ing_en && dp_en, "gate enables not forced on in reset");
    end else begin
      // descriptor
      if (exp_desc.exists(e)) begin
        item_t it;
        sym_t  s;
        it = exp_desc[e];
        s = syms[it.sid];
        check(d_valid === 1'b1, "descriptor missing");
        check(d_pass === (it.pass == 2), "d_pass");
        check(d_base_g === 11'(it.base), $sformatf("d_base_g %0d, expected %0d", d_base_g, it.base));
        if (it.pass == 1) begin
          check(d_zero === 3'(it.zero), $sformatf("d_zero %0d, expected %0d", d_zero, it.zero));
          check(d_tgt_g === 11'(it.tgt), "d_tgt_g");
        end
        check(d_cur_store === 1'(s.store) && d_prev_en === 1'(s.prev_en)
              && d_prev_lo === 11'(s.prev_lo) && d_prev_hi === 11'(s.prev_hi), "descriptor symbol fields");
        wt[e + 10] = it.pass == 1 ? pilot_value(it.tgt, it.sid) : 0;
      end else begin
        check(d_valid === 1'b0, "unexpected descriptor");
      end

      // coefficient read
      if (exp_coef.exists(e)) begin
        item_t it;
        int set;
        it = exp_coef[e];
        if (it.pass == 1) begin
          set = (active >> (3 * it.cand)) & 7;
        end else begin
          set = gval.exists(it.gid) ? gval[it.gid] : -1;
        end
        check(coef_ce === 1'b1, "coef_ce missing");
        check(coef_addr === 8'((set << 5) | it.flt),
              $sformatf("coef_addr %02x, expected set %0d filter %0d", coef_addr, set, it.flt));
      end else begin
        check(coef_ce === 1'b0, "unexpected coef_ce");
      end

      // lane load
      if (exp_lane.exists(e)) begin
        check(lane_load === 8'(1 << exp_lane[e]), $sformatf("lane_load %02x, lane %0d", lane_load, exp_lane[e]));
      end else begin
        check(lane_load === 8'd0, "unexpected lane_load");
      end

      // finish tags
      if (exp_fin.exists(e)) begin
        item_t it;
        sym_t  s;
        it = exp_fin[e];
        s = syms[it.sid];
        check(fin_valid === 1'b1, "fin_valid missing");
        check(fin_pass === (it.pass == 2), "fin_pass");
        check(fin_lane === 3'(lane_of(e - 13)) && fin_sel === 8'(1 << lane_of(e - 13)), "fin_lane");
        check(fin_par === 1'(it.grp % 2) && fin_win_par === 1'(it.grp % 2), "fin_par");
        check(fin_port === 3'(s.port) && fin_sym === 4'(s.sym), "fin_port/fin_sym");
        if (it.pass == 1) begin
          check(fin_cand === 2'(it.cand), "fin_cand");
          check(fin_group_end === 1'(it.gend), "fin_group_end");
          check(fin_set === 3'((active >> (3 * it.cand)) & 7), "fin_set");
          check(fin_tgt === 24'(pilot_value(it.tgt, it.sid)), "fin_tgt");
        end else begin
          check(fin_rb === 9'(it.rb) && fin_re === 4'(it.re),
                $sformatf("fin_rb/re %0d/%0d, expected %0d/%0d", fin_rb, fin_re, it.rb, it.re));
          check(fin_first === 1'(it.first) && fin_last === 1'(it.last), "fin_first/fin_last");
          check(fin_flag === 1'(it.flag), "fin_flag");
        end
      end else begin
        check(fin_valid === 1'b0, "unexpected fin_valid");
      end

      // credit, held back while a held write waits
      begin
        bit fire;
        bit hold;
        bit send;
        fire = exp_crd.exists(e);
        hold = hold_prev && !commit_prev;
        send = (fire || owed) && !hold;
        if (fire && hold) begin
          held_credits++;
        end
        owed = (fire || owed) && hold;
        check(crd_valid === send, $sformatf("crd_valid %0d, expected %0d", crd_valid, send));
        check(credit_sent === crd_valid, "credit_sent");
        if (crd_valid) begin
          credits++;
          credit_edge = e + 1;
        end
      end

      // gate enables for the next edge
      if (need_lane.exists(e + 1)) begin
        check((lane_en & 8'(need_lane[e + 1])) == 8'(need_lane[e + 1]), "lane_en low for a lane in use");
      end
      if (need_err.exists(e + 1)) begin
        check(err_en === 1'b1, "err_en low");
      end
      if (need_est.exists(e + 1)) begin
        check(est_en === 1'b1, "est_en low");
      end
      if (need_ing.exists(e + 1)) begin
        check(ing_en === 1'b1, "ing_en low");
      end
    end

    // WINNERS, WINDOW TARGETS AND HELD WRITES
    if (win_evt.exists(e)) begin
      int gid;
      int cur;
      gid = win_evt[e];
      cur = gpar[gid] ? win_set1 : win_set0;
      gval[gid] = (cur + 1 + $urandom_range(0, 6)) % 8;
      if (gpar[gid] != 0) begin
        win_set1 <= 3'(gval[gid]);
      end else begin
        win_set0 <= 3'(gval[gid]);
      end
    end
    w_tgt <= wt.exists(e) ? 24'(wt[e]) : 24'($urandom);
    if (commit) begin
      held = 1'b0;
    end
    hold_wait <= held;
    commit <= held && !busy;
  end

  // STIMULUS
  task automatic wait_edge(int e);
    while (cyc < e) begin
      @(negedge clk);
    end
  endtask

  task automatic core_reset(int n);
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    forget();
    held = 1'b0;
    owed = 1'b0;
    repeat (n - 1) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // Starts a symbol. lead is the first pilot's edge after the credit edge (4 for the neighbour's
  // timing, less for an early pilot), or -1 to start at once when a credit is in hand.
  task automatic send_symbol(int R, int first_rb, int lead);
    sym_t s;
    int t0;
    while (credits == 0) begin
      @(negedge clk);
    end
    if (lead >= 0) begin
      wait_edge(credit_edge + lead - 1);
    end
    // drive the first pilot for edge t0, sym_start follows in the cycle after it
    pil_valid <= 1'b1;
    @(negedge clk);
    t0 = cyc;
    pil_valid <= 1'b0;
    credits--;
    s = '{default: 0};
    s.R = R;
    s.first_rb = first_rb;
    s.port = $urandom_range(0, 7);
    s.sym = $urandom_range(0, 15);
    s.store = next_sid % 2;
    s.prev_en = $urandom_range(0, 1);
    s.prev_lo = $urandom_range(0, 2047);
    s.prev_hi = $urandom_range(0, 2047);
    s.err_rb = $urandom_range(0, 3) == 0 ? 511 : $urandom_range(0, R - 1);
    sym_start <= 1'b1;
    sym_port <= 3'(s.port);
    sym_sym <= 4'(s.sym);
    sym_first_rb <= 9'(first_rb);
    sym_nrb <= 9'(R);
    sym_store <= 1'(s.store);
    sym_prev_en <= 1'(s.prev_en);
    sym_prev_lo <= 11'(s.prev_lo);
    sym_prev_hi <= 11'(s.prev_hi);
    if (s.store != 0) begin
      tag_err_rb1 <= 9'(s.err_rb);
    end else begin
      tag_err_rb0 <= 9'(s.err_rb);
    end
    schedule(s, t0);
    @(negedge clk);
    sym_start <= 1'b0;
    sym_port <= 3'($urandom);
    sym_nrb <= 9'($urandom);
    sym_first_rb <= 9'($urandom);
  endtask

  task automatic drain();
    while (busy || s_end > cyc) begin
      @(negedge clk);
    end
    repeat (30) @(negedge clk);
  endtask

  // STATISTICS FROM THE DUT'S OWN STREAM
  // Counts pass-1 and pass-2 items per group and the slots between a group's last pass-1 item
  // and its first pass-2 item, from the descriptors and finish tags alone.
  int st_sid = -1;
  int st_p1[int];
  int st_p2[int];
  int st_last1[int];
  int st_first2[int];
  int st_slots;

  always @(negedge clk) begin
    if (exp_desc.exists(cyc) && d_valid) begin
      item_t it;
      sym_t s;
      int slot;
      int g;
      it = exp_desc[cyc];
      s = syms[it.sid];
      slot = cyc + 8 - s.S;
      if (!d_pass) begin
        g = group_of(s, (int'(d_tgt_g) - 6 * s.first_rb) / 6);
        st_p1[g] = (st_p1.exists(g) ? st_p1[g] : 0) + 1;
        st_last1[g] = slot;
      end
      st_slots = slot + 1;
    end
    if (exp_fin.exists(cyc) && fin_valid && fin_pass) begin
      item_t it;
      sym_t s;
      int g;
      it = exp_fin[cyc];
      s = syms[it.sid];
      g = group_of(s, int'(fin_rb) - s.first_rb);
      st_p2[g] = (st_p2.exists(g) ? st_p2[g] : 0) + 1;
      if (!st_first2.exists(g)) begin
        st_first2[g] = cyc - 13 - s.S;
      end
    end
  end

  function automatic int group_of(sym_t s, int rel_rb);
    int G;
    int q;
    int u;
    int first;
    G = groups(s.R);
    q = s.R / G;
    u = s.R % G;
    first = 0;
    for (int g = 0; g < G; g++) begin
      first += (g < G - u) ? q : q + 1;
      if (rel_rb < first) begin
        return g;
      end
    end
    return -1;
  endfunction

  task automatic count_symbol(int R, int first_rb);
    sym_t s;
    int G;
    int q;
    int u;
    int size;
    int gap;
    int L;
    string gaps;
    st_p1.delete();
    st_p2.delete();
    st_last1.delete();
    st_first2.delete();
    send_symbol(R, first_rb, -1);
    s = syms[last_sid];
    drain();
    G = groups(R);
    q = R / G;
    u = R % G;
    L = 36 * R + (G == 1 ? D : 0);
    check(st_slots == L, $sformatf("R=%0d: %0d slots, expected %0d", R, st_slots, L));
    gaps = "";
    for (int g = 0; g < G; g++) begin
      size = (g < G - u) ? q : q + 1;
      check(st_p1.exists(g) && st_p1[g] == 24 * size, $sformatf("R=%0d group %0d pass-1 items", R, g));
      check(st_p2.exists(g) && st_p2[g] == 12 * size, $sformatf("R=%0d group %0d pass-2 items", R, g));
      gap = st_first2[g] - st_last1[g] - 1;
      check(gap == ((g == 0 || g == G - 1) ? D : 2 * D), $sformatf("R=%0d group %0d gap %0d", R, g, gap));
      gaps = {gaps, $sformatf(" %0d", gap)};
    end
    $display("R=%0d G=%0d L=%0d first estimate at slot %0d, gaps%s", R, G, st_slots, st_first2[0], gaps);
  endtask

  // SCENARIOS
  initial begin
    automatic int sizes[7] = '{1, 2, 3, 4, 16, 17, 273};
    core_reset(40);

    // each size alone, counted from the DUT's stream
    foreach (sizes[k]) begin
      count_symbol(sizes[k], $urandom_range(0, 273 - sizes[k]));
    end

    // back-to-back symbols at the neighbour's timing
    for (int k = 0; k < 12; k++) begin
      int R;
      R = (k % 3 == 0) ? $urandom_range(1, 5) : $urandom_range(1, 60);
      send_symbol(R, $urandom_range(0, 273 - R), 4);
    end
    drain();

    // larger allocations, 2 to 18 groups
    for (int k = 0; k < 16; k++) begin
      int R;
      R = $urandom_range(16 * (k + 2) - 1, (16 * (k + 3) - 2 > 273) ? 273 : 16 * (k + 3) - 2);
      send_symbol(R, $urandom_range(0, 273 - R), 4);
    end
    drain();

    // early and late first pilots
    for (int k = 0; k < 10; k++) begin
      int R;
      R = $urandom_range(1, 40);
      send_symbol(R, $urandom_range(0, 273 - R), (k % 2 == 0) ? $urandom_range(1, 3) : $urandom_range(5, 30));
    end
    drain();

    // a held write during a symbol: the credit waits for the commit
    send_symbol(20, 5, -1);
    repeat (100) @(negedge clk);
    held = 1'b1;
    send_symbol(7, 200, 4);
    drain();
    check(held_credits == 1 && !held, "held credit not sent at the commit");
    send_symbol(3, 0, 4);
    drain();

    // core reset while a symbol runs, then a fresh start
    send_symbol(30, 10, -1);
    repeat (500) @(negedge clk);
    core_reset(40);
    send_symbol(2, 271, -1);
    send_symbol(273, 0, 4);
    send_symbol(1, 272, 4);
    drain();

    // idle: nothing toggles
    repeat (20) @(negedge clk);
    check(!busy && lane_en == 0 && !err_en && !est_en && !ing_en && !dp_en, "enables not off when idle");

    $display("%0d symbols, %0d back to back, %0d waited for the lanes", next_sid, n_chained, n_waited);
    check(n_chained >= 10 && n_waited >= 4, "scenario did not chain or wait");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sched bench failed");
    end
    running = 1'b0;
  end

  // WATCHDOG
  initial begin
    while (running && $time < 5000000) begin
      #1000;
    end
    if (running) begin
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "watchdog expired");
    end
  end

endmodule
