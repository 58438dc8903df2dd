// Static item schedule of the lane engine with its credits, item tags and coarse gate enables.
module sched (
  input  logic         clk,              // always-on part
  input  logic         clk_dp,           // datapath part, gated by dp_en
  input  logic         rst_n,

  // ingest
  input  logic         pil_valid,        // raw pin, wakes the gates
  input  logic         rx_busy,
  input  logic         sym_start,
  input  logic [2:0]   sym_port,
  input  logic [3:0]   sym_sym,
  input  logic [8:0]   sym_first_rb,
  input  logic [8:0]   sym_nrb,
  input  logic         sym_store,
  input  logic         sym_prev_en,
  input  logic [10:0]  sym_prev_lo,
  input  logic [10:0]  sym_prev_hi,
  input  logic [8:0]   tag_err_rb0,
  input  logic [8:0]   tag_err_rb1,
  output logic         credit_sent,
  input  logic [11:0]  active,

  // descriptors to win_fetch
  output logic         d_valid,
  output logic         d_pass,
  output logic [10:0]  d_base_g,
  output logic [2:0]   d_zero,
  output logic [10:0]  d_tgt_g,
  output logic         d_cur_store,
  output logic         d_prev_en,
  output logic [10:0]  d_prev_lo,
  output logic [10:0]  d_prev_hi,

  // coefficient store and lanes
  output logic         coef_ce,
  output logic [7:0]   coef_addr,
  output logic [7:0]   lane_load,
  input  logic [23:0]  w_tgt,

  // winners from err_select
  input  logic [2:0]   win_set0,
  input  logic [2:0]   win_set1,

  // finishing item, cycle S+j+13
  output logic         fin_valid,
  output logic         fin_pass,
  output logic [2:0]   fin_lane,
  output logic [7:0]   fin_sel,          // fin_lane one-hot
  output logic [1:0]   fin_cand,
  output logic         fin_group_end,
  output logic         fin_par,
  output logic [2:0]   fin_set,
  output logic [23:0]  fin_tgt,
  output logic [8:0]   fin_rb,
  output logic [3:0]   fin_re,
  output logic         fin_first,
  output logic         fin_last,
  output logic [2:0]   fin_port,
  output logic [3:0]   fin_sym,
  output logic         fin_flag,
  output logic         fin_win_par,

  // credits and held writes
  output logic         crd_valid,
  input  logic         hold_wait,
  input  logic         commit,
  output logic         busy,

  // coarse gate enables, one cycle ahead
  output logic [7:0]   lane_en,
  output logic         err_en,
  output logic         est_en,
  output logic         ing_en,
  output logic         dp_en
);

  localparam int D = 20;
  localparam int NST = 21;               // stages S+j-8 .. S+j+12

  typedef enum logic [2:0] {
    P1_FIRST,
    P1_HEAD,
    P2_HEAD,
    P1_TAIL,
    P2_TAIL,
    GAP,
    P2_LAST
  } seg_t;

  // ALWAYS-ON STATE
  logic [2:0]  lane_cnt;                 // lane of slot j is lane_cnt after edge S+j
  logic        pend_v;
  logic        pend_age;
  logic        crd_owed;
  logic [3:0]  err_tail;                 // pass-1 items at stages 14..17

  // SYMBOL CONTEXTS
  logic               ctx_wp;
  logic [1:0][8:0]    ctx_first_rb;
  logic [1:0][8:0]    ctx_nrb;
  logic [1:0][2:0]    ctx_port;
  logic [1:0][3:0]    ctx_sym;
  logic [1:0]         ctx_store;
  logic [1:0]         ctx_prev_en;
  logic [1:0][10:0]   ctx_prev_lo;
  logic [1:0][10:0]   ctx_prev_hi;
  logic [1:0][11:0]   ctx_act;
  logic [1:0][3:0]    ctx_q;
  logic [1:0][4:0]    ctx_thr;           // first group index with q + 1 RBs

  // GROUP PARTITION DIVIDER
  logic [2:0]  div_step;
  logic        div_idx;
  logic [8:0]  div_rem;
  logic [8:0]  div_dsr;
  logic [4:0]  div_grp;
  logic [3:0]  div_q;
  logic [4:0]  sym_grp;
  logic [9:0]  div_diff;

  // SEQUENCER
  logic        run;
  logic        cx;
  seg_t        seg;
  logic [4:0]  seg_cnt;
  logic        p1_done;

  // PASS-1 CURSOR
  logic [1:0]  c1_cand;
  logic [2:0]  c1_k;
  logic [10:0] c1_g;
  logic        c1_first;
  logic [8:0]  c1_rem;
  logic [4:0]  c1_rbg;
  logic [4:0]  c1_gidx;
  logic [3:0]  c1_gm1;                   // RBs in the group less one
  logic        c1_gld;                   // c1_gm1 follows the first group's q

  // PASS-2 CURSOR
  logic [3:0]  c2_j;
  logic [10:0] c2_rb6;
  logic        c2_first;
  logic [8:0]  c2_rem;
  logic [4:0]  c2_rbg;
  logic [4:0]  c2_gidx;
  logic [3:0]  c2_gm1;
  logic        c2_gld;
  logic [8:0]  c2_gend_rb;               // RB after the group, allocation-relative

  // ITEM DELAY LINE
  logic [NST-1:0]       st_v;
  logic [NST-1:0]       st_ps;
  logic [NST-1:0]       st_par;
  logic [NST-1:0]       st_cx;
  logic [NST-1:0][2:0]  st_tag;          // pass 1 {group end, cand}, pass 2 {flag, last, first}
  logic [6:0][4:0]      st_flt;          // stages S+j-8 .. S+j-2

  // TARGET QUEUE
  logic [3:0][23:0]     tq;
  logic [1:0]           tq_wp;
  logic [1:0]           tq_rp;

  // RUNNING CONTEXT
  // Registered copies keep the context mux out of the cursor paths. They lag cx by a cycle, and
  // q arrives from the divider at t0+6, both long before the first group end at slot 23.
  logic [3:0]  q_run;
  logic [3:0]  qm1_run;
  logic [4:0]  thr_run;
  logic        store_run;
  logic [8:0]  err_run;

  always_ff @(posedge clk_dp) begin
    q_run     <= ctx_q[cx];
    qm1_run   <= ctx_q[cx] - 4'd1;
    thr_run   <= ctx_thr[cx];
    store_run <= ctx_store[cx];
  end

  assign err_run = store_run ? tag_err_rb1 : tag_err_rb0;

  // CURSOR DECODE
  logic        emit_p1;
  logic        emit_p2;
  logic        emit_gap;
  logic        emit_item;
  logic        c1_last;
  logic        c1_rb_end;
  logic        c1_gend;
  logic [2:0]  p1_zero;
  logic [4:0]  p1_flt;
  logic [10:0] p1_base;
  logic        c2_last;
  logic        c2_rb_end;
  logic        c2_head_end;
  logic        c2_gend;
  logic        c2_alloc_end;
  logic [2:0]  p2_half;
  logic [2:0]  p2_off;
  logic [4:0]  p2_flt;
  logic [10:0] p2_base;
  logic        p2_flag;
  logic        big1_next;
  logic        big2_next;
  logic        sym_end;
  logic        init;
  logic        first_item;
  logic        crd_fire;

  assign emit_p1   = run && (seg == P1_FIRST || seg == P1_HEAD || seg == P1_TAIL);
  assign emit_p2   = run && (seg == P2_HEAD || seg == P2_TAIL || seg == P2_LAST);
  assign emit_gap  = run && seg == GAP;
  assign emit_item = emit_p1 || emit_p2;

  // pass 1
  assign c1_last      = c1_rem == 9'd0;
  assign c1_rb_end    = c1_rbg == {1'b0, c1_gm1};
  assign big1_next    = c1_gidx + 5'd1 >= thr_run;
  assign c1_gend      = c1_cand == 2'd3 && c1_k == 3'd5 && c1_rb_end;
  assign first_item   = emit_p1 && c1_first && c1_k == 3'd0 && c1_cand == 2'd0;

  always_comb begin
    if (c1_first && c1_k < 3'd2) begin
      p1_zero = c1_k;
      p1_flt  = 5'd18 + {2'd0, c1_k};
    end else if (c1_last && c1_k > 3'd3) begin
      p1_zero = c1_k - 3'd1;
      p1_flt  = 5'd16 + {2'd0, c1_k};
    end else begin
      p1_zero = 3'd2;
      p1_flt  = {2'd0, c1_k};
    end
  end

  assign p1_base = c1_g - {8'd0, p1_zero};

  // pass 2
  assign c2_last      = c2_rem == 9'd0;
  assign c2_rb_end    = c2_rbg == {1'b0, c2_gm1};
  assign c2_head_end  = c2_rbg + 5'd1 == {1'b0, c2_gm1} && c2_j == 4'd3;
  assign c2_gend      = c2_rb_end && c2_j == 4'd11;
  assign c2_alloc_end = c2_last && c2_j == 4'd11;
  assign big2_next    = c2_gidx + 5'd1 >= thr_run;
  assign p2_flag      = c2_gend_rb >= err_run;

  // Window base is pilot 0 of the RB plus floor((j - 1) / 2) - 2, clamped at the band edges.
  assign p2_half = 3'((c2_j + 4'd1) >> 1);

  always_comb begin
    if (c2_first && p2_half < 3'd3) begin
      p2_off = 3'd3;
    end else if (c2_last && p2_half > 3'd3) begin
      p2_off = 3'd3;
    end else begin
      p2_off = p2_half;
    end
  end

  assign p2_base = c2_rb6 + {8'd0, p2_off} - 11'd3;

  always_comb begin
    if (c2_first && c2_j < 4'd5) begin
      p2_flt = 5'd22 + {1'b0, c2_j};
    end else if (c2_last && c2_j > 4'd6) begin
      p2_flt = 5'd20 + {1'b0, c2_j};
    end else begin
      p2_flt = 5'd6 + {1'b0, c2_j};
    end
  end

  // segment ends
  assign sym_end  = emit_p2 && seg == P2_LAST && c2_alloc_end;
  assign init     = pend_v && pend_age && (!run || sym_end);
  assign crd_fire = emit_p2 && seg == P2_LAST && c2_last && c2_j == 4'd3;

  // SYMBOL START DETECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_v   <= 1'b0;
      pend_age <= 1'b0;
    end else begin
      pend_v   <= sym_start || (pend_v && !init);
      pend_age <= pend_v && !init;
    end
  end

  // SLOT COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cnt <= 3'd0;
    end else begin
      lane_cnt <= lane_cnt + 3'd1;
    end
  end

  // CREDITS
  // A credit that falls due while a held write waits is sent once the write commits.
  logic crd_hold;
  logic crd_send;

  assign crd_hold    = hold_wait && !commit;
  assign crd_send    = (crd_fire || crd_owed) && !crd_hold;
  assign credit_sent = crd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
      crd_owed  <= 1'b0;
    end else begin
      crd_valid <= crd_send;
      crd_owed  <= (crd_fire || crd_owed) && crd_hold;
    end
  end

  // CONTEXT CAPTURE
  always_comb begin
    if (sym_nrb < 9'd4) begin
      sym_grp = 5'd1;
    end else if (sym_nrb < 9'd16) begin
      sym_grp = 5'd2;
    end else begin
      sym_grp = sym_nrb[8:4] + 5'd1;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      ctx_wp <= 1'b0;
    end else if (sym_start) begin
      ctx_wp <= !ctx_wp;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (sym_start) begin
      ctx_first_rb[ctx_wp] <= sym_first_rb;
      ctx_nrb[ctx_wp]      <= sym_nrb;
      ctx_port[ctx_wp]     <= sym_port;
      ctx_sym[ctx_wp]      <= sym_sym;
      ctx_store[ctx_wp]    <= sym_store;
      ctx_prev_en[ctx_wp]  <= sym_prev_en;
      ctx_prev_lo[ctx_wp]  <= sym_prev_lo;
      ctx_prev_hi[ctx_wp]  <= sym_prev_hi;
      ctx_act[ctx_wp]      <= active;
    end
    if (div_step == 3'd1) begin
      ctx_q[div_idx]   <= div_q;
      ctx_thr[div_idx] <= div_grp - div_rem[4:0];
    end
  end

  // GROUP PARTITION
  // Four restoring steps give q = floor(R / G) < 16 and the remainder u, which sets the
  // threshold G - u. The first group has q RBs, so the cursors need q only near its end.
  assign div_diff = {1'b0, div_rem} - {1'b0, div_dsr};

  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      div_step <= 3'd0;
    end else if (sym_start) begin
      div_step <= 3'd5;
    end else if (div_step != 3'd0) begin
      div_step <= div_step - 3'd1;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (sym_start) begin
      div_idx <= ctx_wp;
      div_rem <= sym_nrb;
      div_dsr <= {1'b0, sym_grp, 3'd0};
      div_grp <= sym_grp;
    end else if (div_step > 3'd1) begin
      div_dsr <= div_dsr >> 1;
      div_q   <= {div_q[2:0], !div_diff[9]};
      if (!div_diff[9]) begin
        div_rem <= div_diff[8:0];
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= init || (run && !sym_end);
    end
  end

  always_ff @(posedge clk_dp) begin
    if (init) begin
      cx      <= !ctx_wp;
      seg     <= P1_FIRST;
      seg_cnt <= 5'd0;
      p1_done <= 1'b0;
    end else begin
      case (seg)
        P1_FIRST: begin
          if (emit_p1 && c1_gend) begin
            seg <= seg_t'(c1_last ? GAP : P1_HEAD);
          end
        end
        P1_HEAD: begin
          if (emit_p1) begin
            seg_cnt <= seg_cnt + 5'd1;
            if (seg_cnt == 5'(D - 1)) begin
              seg <= P2_HEAD;
            end
          end
        end
        P2_HEAD: begin
          if (emit_p2 && c2_head_end) begin
            seg <= P1_TAIL;
          end
        end
        P1_TAIL: begin
          if (emit_p1 && c1_gend) begin
            seg     <= P2_TAIL;
            p1_done <= c1_last;
          end
        end
        P2_TAIL: begin
          if (emit_p2 && c2_gend) begin
            seg     <= seg_t'(p1_done ? P2_LAST : P1_HEAD);
            seg_cnt <= 5'd0;
          end
        end
        GAP: begin
          if (emit_gap) begin
            seg_cnt <= seg_cnt + 5'd1;
            if (seg_cnt == 5'(D - 1)) begin
              seg <= P2_LAST;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CURSORS
  logic [10:0] rb6_init;

  assign rb6_init = {ctx_first_rb[!ctx_wp], 2'd0} + {1'b0, ctx_first_rb[!ctx_wp], 1'b0};

  // pass 1
  always_ff @(posedge clk_dp) begin
    if (init) begin
      c1_cand  <= 2'd0;
      c1_k     <= 3'd0;
      c1_g     <= rb6_init;
      c1_first <= 1'b1;
      c1_rem   <= ctx_nrb[!ctx_wp] - 9'd1;
      c1_rbg   <= 5'd0;
      c1_gidx  <= 5'd0;
    end else if (emit_p1) begin
      c1_cand <= c1_cand + 2'd1;
      if (c1_cand == 2'd3) begin
        c1_g <= c1_g + 11'd1;
        if (c1_k == 3'd5) begin
          c1_k     <= 3'd0;
          c1_first <= 1'b0;
          c1_rem   <= c1_rem - 9'd1;
          if (c1_rb_end) begin
            c1_rbg  <= 5'd0;
            c1_gidx <= c1_gidx + 5'd1;
          end else begin
            c1_rbg <= c1_rbg + 5'd1;
          end
        end else begin
          c1_k <= c1_k + 3'd1;
        end
      end
    end
  end

  // pass 2
  always_ff @(posedge clk_dp) begin
    if (init) begin
      c2_j     <= 4'd0;
      c2_rb6   <= rb6_init;
      c2_first <= 1'b1;
      c2_rem   <= ctx_nrb[!ctx_wp] - 9'd1;
      c2_rbg   <= 5'd0;
      c2_gidx  <= 5'd0;
    end else if (emit_p2) begin
      if (c2_j == 4'd11) begin
        c2_j     <= 4'd0;
        c2_rb6   <= c2_rb6 + 11'd6;
        c2_first <= 1'b0;
        c2_rem   <= c2_rem - 9'd1;
        if (c2_rb_end) begin
          c2_rbg  <= 5'd0;
          c2_gidx <= c2_gidx + 5'd1;
        end else begin
          c2_rbg <= c2_rbg + 5'd1;
        end
      end else begin
        c2_j <= c2_j + 4'd1;
      end
    end
  end

  // GROUP SIZES
  // The first group has q RBs, the group after g has q + 1 once g + 1 >= G - u.
  logic c1_gnext;
  logic c2_gnext;

  assign c1_gnext = emit_p1 && c1_cand == 2'd3 && c1_k == 3'd5 && c1_rb_end;
  assign c2_gnext = emit_p2 && c2_j == 4'd11 && c2_rb_end;

  always_ff @(posedge clk_dp) begin
    if (init) begin
      c1_gld <= 1'b1;
    end else if (c1_gnext) begin
      c1_gld <= 1'b0;
      c1_gm1 <= qm1_run + {3'd0, big1_next};
    end else if (c1_gld) begin
      c1_gm1 <= qm1_run;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (init) begin
      c2_gld <= 1'b1;
    end else if (c2_gnext) begin
      c2_gld     <= 1'b0;
      c2_gm1     <= qm1_run + {3'd0, big2_next};
      c2_gend_rb <= c2_gend_rb + {5'd0, q_run} + {8'd0, big2_next};
    end else if (c2_gld) begin
      c2_gm1     <= qm1_run;
      c2_gend_rb <= {5'd0, q_run};
    end
  end

  // DESCRIPTOR, SLOT j AT EDGE S+j-8
  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= emit_item;
    end
  end

  always_ff @(posedge clk_dp) begin
    if (emit_item) begin
      d_pass   <= emit_p2;
      d_base_g <= emit_p2 ? p2_base : p1_base;
    end
    if (emit_p1) begin
      d_zero  <= p1_zero;
      d_tgt_g <= c1_g;
    end
    if (first_item) begin
      d_cur_store <= ctx_store[cx];
      d_prev_en   <= ctx_prev_en[cx];
      d_prev_lo   <= ctx_prev_lo[cx];
      d_prev_hi   <= ctx_prev_hi[cx];
    end
  end

  // ITEM DELAY LINE, STAGE i HOLDS SLOT j AFTER EDGE S+j+i-8
  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      st_v <= '0;
    end else begin
      st_v <= {st_v[NST-2:0], emit_item};
    end
  end

  always_ff @(posedge clk_dp) begin
    if (emit_item) begin
      st_ps[0]  <= emit_p2;
      st_par[0] <= emit_p2 ? c2_gidx[0] : c1_gidx[0];
      st_cx[0]  <= cx;
      st_tag[0] <= emit_p2 ? {p2_flag, c2_alloc_end, c2_first && c2_j == 4'd0} : {c1_gend, c1_cand};
      st_flt[0] <= emit_p2 ? p2_flt : p1_flt;
    end
    for (int i = 1; i < NST; i++) begin
      if (st_v[i-1]) begin
        st_ps[i]  <= st_ps[i-1];
        st_par[i] <= st_par[i-1];
        st_cx[i]  <= st_cx[i-1];
        st_tag[i] <= st_tag[i-1];
      end
    end
    for (int i = 1; i < 7; i++) begin
      if (st_v[i-1]) begin
        st_flt[i] <= st_flt[i-1];
      end
    end
  end

  // COEFFICIENT ADDRESS, EDGE S+j-1
  localparam int SA = 6;                 // stage S+j-2
  logic [11:0] act_a;
  logic [2:0]  set_a;

  assign act_a = ctx_act[st_cx[SA]];

  always_comb begin
    if (st_ps[SA]) begin
      set_a = st_par[SA] ? win_set1 : win_set0;
    end else begin
      set_a = act_a[3*st_tag[SA][1:0] +: 3];
    end
  end

  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      coef_ce <= 1'b0;
    end else begin
      coef_ce <= st_v[SA];
    end
  end

  always_ff @(posedge clk_dp) begin
    if (st_v[SA]) begin
      coef_addr <= {set_a, st_flt[SA]};
    end
  end

  // LANE LOAD, EDGE S+j+2
  localparam int SL = 9;                 // stage S+j+1

  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      lane_load <= 8'd0;
    end else if (st_v[SL]) begin
      lane_load <= 8'd1 << (lane_cnt - 3'd1);
    end else begin
      lane_load <= 8'd0;
    end
  end

  // TARGETS
  // The four candidates of a pilot run in consecutive slots, so one entry per pilot is kept
  // from the candidate-0 window (edge S+j+2) to its finish (edge S+j+13).
  localparam int SW = 10;                // stage S+j+2
  localparam int SF = 20;                // stage S+j+12
  logic tq_push;
  logic tq_pop;

  assign tq_push = st_v[SW] && !st_ps[SW] && st_tag[SW][1:0] == 2'd0;
  assign tq_pop  = st_v[SF] && !st_ps[SF] && st_tag[SF][1:0] == 2'd0;

  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      tq_wp <= 2'd0;
      tq_rp <= 2'd0;
    end else begin
      if (tq_push) begin
        tq_wp <= tq_wp + 2'd1;
      end
      if (tq_pop) begin
        tq_rp <= tq_rp + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_dp) begin
    if (tq_push) begin
      tq[tq_wp] <= w_tgt;
    end
    if (tq_pop) begin
      fin_tgt <= tq[tq_rp];
    end
  end

  // FINISH TAGS, EDGE S+j+13
  logic [11:0] act_f;
  logic        cx_f;

  assign cx_f  = st_cx[SF];
  assign act_f = ctx_act[cx_f];

  always_ff @(posedge clk_dp) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= st_v[SF];
    end
  end

  always_ff @(posedge clk_dp) begin
    if (st_v[SF]) begin
      fin_pass      <= st_ps[SF];
      fin_lane      <= lane_cnt + 3'd4;
      fin_sel       <= 8'd1 << 3'(lane_cnt + 3'd4);
      fin_par       <= st_par[SF];
      fin_win_par   <= st_par[SF];
      fin_port      <= ctx_port[cx_f];
      fin_sym       <= ctx_sym[cx_f];
    end
    if (st_v[SF] && !st_ps[SF]) begin
      fin_cand      <= st_tag[SF][1:0];
      fin_group_end <= st_tag[SF][2];
      fin_set       <= act_f[3*st_tag[SF][1:0] +: 3];
    end
    if (st_v[SF] && st_ps[SF]) begin
      fin_first <= st_tag[SF][0];
      fin_last  <= st_tag[SF][1];
      fin_flag  <= st_tag[SF][2];
      if (st_tag[SF][0]) begin
        fin_rb <= ctx_first_rb[cx_f];
        fin_re <= 4'd0;
      end else if (fin_re == 4'd11) begin
        fin_rb <= fin_rb + 9'd1;
        fin_re <= 4'd0;
      end else begin
        fin_re <= fin_re + 4'd1;
      end
    end
  end

  // BUSY
  assign busy = rx_busy || pend_v || run || (|st_v) || fin_valid;

  // GATE ENABLES
  // Enables are registered one cycle ahead: a unit that must see edge e has its enable loaded at
  // edge e-1, from the stages the items occupy in the cycle before.
  logic [7:0] lane_need;
  logic [7:0] lane_rot;
  logic       p1_12;
  logic       p2_12;
  logic       p1_13;
  logic       p2_13;

  // Lanes see edges S+j+3 to S+j+14, so stages 1 to 12. Stage m and m+8 share a lane.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      lane_need[m] = (m >= 1 && st_v[m+8]) || (m <= 4 && st_v[m+16]);
    end
  end

  // The item at stage m is on lane lane_cnt - m.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_rot[l] = lane_need[3'(lane_cnt - 3'(l))];
    end
  end

  assign p1_12 = st_v[SF] && !st_ps[SF];
  assign p2_12 = st_v[SF] && st_ps[SF];
  assign p1_13 = fin_valid && !fin_pass;
  assign p2_13 = fin_valid && fin_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_tail <= 4'd0;
    end else begin
      err_tail <= {err_tail[2:0], p1_13};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_en <= 8'hff;
      err_en  <= 1'b1;
      est_en  <= 1'b1;
      ing_en  <= 1'b1;
      dp_en   <= 1'b1;
    end else begin
      lane_en <= lane_rot;
      err_en  <= p1_12 || p1_13 || (|err_tail);
      est_en  <= p2_12 || p2_13;
      ing_en  <= pil_valid || sym_start || rx_busy || crd_send || pend_v || run || (|st_v[SL:0]);
      dp_en   <= pil_valid || sym_start || pend_v || run || div_step != 3'd0 || (|st_v) || fin_valid;
    end
  end

endmodule
