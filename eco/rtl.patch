diff -ruN a/rtl/err_select.sv b/rtl/err_select.sv
--- a/rtl/err_select.sv	2026-12-25 15:20:19.156400923 +0000
+++ b/rtl/err_select.sv	2026-12-25 15:20:19.186316098 +0000
@@ -11,6 +11,8 @@
   input  logic          fin_group_end,
   input  logic          fin_par,
   input  logic [2:0]    fin_set,
+  input  logic          fin_fix,          // winner fixed to fin_fix_cand
+  input  logic [1:0]    fin_fix_cand,
   input  logic [23:0]   fin_tgt,
 
   // lane accumulators, lane l at [20l+19:20l]
@@ -56,6 +58,8 @@
   logic               e_end;
   logic               e_par;
   logic [2:0]         e_set;
+  logic               e_fix;
+  logic [1:0]         e_fix_cand;
   logic signed [18:0] e_i;
   logic signed [18:0] e_q;
 
@@ -73,6 +77,8 @@
       e_end  <= fin_group_end;
       e_par  <= fin_par;
       e_set  <= fin_set;
+      e_fix      <= fin_fix;
+      e_fix_cand <= fin_fix_cand;
       e_i    <= diff_i[20:2];
       e_q    <= diff_q[20:2];
     end
@@ -116,6 +122,8 @@
   logic             s1_end;
   logic             s1_par;
   logic [2:0]       s1_set;
+  logic             s1_fix;
+  logic [1:0]       s1_fix_cand;
   logic             s1_big;
   logic [2:0][31:0] s1_part_i;
   logic [2:0][31:0] s1_part_q;
@@ -134,6 +142,8 @@
       s1_end    <= e_end;
       s1_par    <= e_par;
       s1_set    <= e_set;
+      s1_fix      <= e_fix;
+      s1_fix_cand <= e_fix_cand;
       s1_big    <= big_i || big_q;
       s1_part_i <= part_i;
       s1_part_q <= part_q;
@@ -154,6 +164,8 @@
   logic        s2_end;
   logic        s2_par;
   logic [2:0]  s2_set;
+  logic        s2_fix;
+  logic [1:0]  s2_fix_cand;
   logic        s2_big;
   logic [33:0] s2_sq;
   logic [31:0] s2_base;
@@ -174,6 +186,8 @@
       s2_end  <= s1_end;
       s2_par  <= s1_par;
       s2_set  <= s1_set;
+      s2_fix      <= s1_fix;
+      s2_fix_cand <= s1_fix_cand;
       s2_big  <= s1_big;
       s2_sq   <= sq_sum;
       s2_base <= (fresh[s1_cand] || (s2_v && s2_end)) ? 32'd0 : sum[s1_cand];
@@ -208,8 +222,10 @@
     end
   end
 
-  logic r1_v;
-  logic r1_par;
+  logic       r1_v;
+  logic       r1_par;
+  logic       r1_fix;
+  logic [1:0] r1_fix_cand;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -221,13 +237,18 @@
 
   always_ff @(posedge clk) begin
     if (s2_v && s2_end) begin
-      r1_par <= s2_par;
+      r1_par      <= s2_par;
+      r1_fix      <= s2_fix;
+      r1_fix_cand <= s2_fix_cand;
     end
   end
 
   // PAIR COMPARE, EDGE S+j+18
+  // A fixed group takes its picks from FIX_CAND, so the winner's set and sum follow it.
   logic        r2_v;
   logic        r2_par;
+  logic        r2_fix;
+  logic        r2_fix_hi;
   logic        r2_lo_sel;
   logic        r2_hi_sel;
   logic [31:0] r2_lo_sum;
@@ -237,8 +258,8 @@
   logic        pick_1;
   logic        pick_3;
 
-  assign pick_1 = sum[1] < sum[0];
-  assign pick_3 = sum[3] < sum[2];
+  assign pick_1 = r1_fix ? r1_fix_cand[0] : sum[1] < sum[0];
+  assign pick_3 = r1_fix ? r1_fix_cand[0] : sum[3] < sum[2];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -251,6 +272,8 @@
   always_ff @(posedge clk) begin
     if (r1_v) begin
       r2_par    <= r1_par;
+      r2_fix    <= r1_fix;
+      r2_fix_hi <= r1_fix_cand[1];
       r2_lo_sel <= pick_1;
       r2_hi_sel <= pick_3;
       r2_lo_sum <= pick_1 ? sum[1] : sum[0];
@@ -264,7 +287,7 @@
   logic       pick_hi;
   logic [1:0] win_cand;
 
-  assign pick_hi  = r2_hi_sum < r2_lo_sum;
+  assign pick_hi  = r2_fix ? r2_fix_hi : r2_hi_sum < r2_lo_sum;
   assign win_cand = pick_hi ? {1'b1, r2_hi_sel} : {1'b0, r2_lo_sel};
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-25 15:20:19.156599385 +0000
+++ b/rtl/reg_file.sv	2026-12-25 15:20:19.186773556 +0000
@@ -21,6 +21,8 @@
 
   // configuration
   output logic [11:0]  active,        // candidate a set at [3a+2:3a]
+  output logic         fix,           // fixed-candidate mode
+  output logic [1:0]   fix_cand,
   output logic         coef_wr_en,
   output logic [7:0]   coef_wr_addr,
   output logic [191:0] coef_wr_data
@@ -35,7 +37,7 @@
   localparam logic [7:0] ADDR_COEF_WRITE = 8'h09;
   localparam logic [7:0] ADDR_COEF_DATA0 = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h5943_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5943_0002;
 
   // ACCESS DECODE
   logic held;
@@ -52,9 +54,13 @@
   // ACTIVE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      active <= {3'd3, 3'd2, 3'd1, 3'd0};
+      active   <= {3'd3, 3'd2, 3'd1, 3'd0};
+      fix      <= 1'b0;
+      fix_cand <= 2'd0;
     end else if (commit && access_addr == ADDR_ACTIVE) begin
-      active <= {access_wdata[14:12], access_wdata[10:8], access_wdata[6:4], access_wdata[2:0]};
+      active   <= {access_wdata[14:12], access_wdata[10:8], access_wdata[6:4], access_wdata[2:0]};
+      fix      <= access_wdata[16];
+      fix_cand <= access_wdata[21:20];
     end
   end
 
@@ -149,7 +155,7 @@
   always_comb begin
     case (access_addr)
       ADDR_ID:         access_rdata = ID_VALUE;
-      ADDR_ACTIVE:     access_rdata = {17'd0, active[11:9], 1'b0, active[8:6], 1'b0, active[5:3], 1'b0, active[2:0]};
+      ADDR_ACTIVE:     access_rdata = {10'd0, fix_cand, 3'd0, fix, 1'b0, active[11:9], 1'b0, active[8:6], 1'b0, active[5:3], 1'b0, active[2:0]};
       ADDR_STATUS:     access_rdata = {28'd0, hold_wait, drop_seen, perr_seen, busy};
       ADDR_PERR_COUNT: access_rdata = {16'd0, perr_count};
       ADDR_DROP_COUNT: access_rdata = {16'd0, drop_count};
diff -ruN a/rtl/sched.sv b/rtl/sched.sv
--- a/rtl/sched.sv	2026-12-25 15:20:19.156706486 +0000
+++ b/rtl/sched.sv	2026-12-25 15:20:19.187042740 +0000
@@ -20,6 +20,8 @@
   input  logic [8:0]   tag_err_rb1,
   output logic         credit_sent,
   input  logic [11:0]  active,
+  input  logic         fix,
+  input  logic [1:0]   fix_cand,
 
   // descriptors to win_fetch
   output logic         d_valid,
@@ -51,6 +53,8 @@
   output logic         fin_group_end,
   output logic         fin_par,
   output logic [2:0]   fin_set,
+  output logic         fin_fix,          // group winner fixed to fin_fix_cand
+  output logic [1:0]   fin_fix_cand,
   output logic [23:0]  fin_tgt,
   output logic [8:0]   fin_rb,
   output logic [3:0]   fin_re,
@@ -106,6 +110,8 @@
   logic [1:0][10:0]   ctx_prev_lo;
   logic [1:0][10:0]   ctx_prev_hi;
   logic [1:0][11:0]   ctx_act;
+  logic [1:0]         ctx_fix;
+  logic [1:0][1:0]    ctx_fix_cand;
   logic [1:0][3:0]    ctx_q;
   logic [1:0][4:0]    ctx_thr;           // first group index with q + 1 RBs
 
@@ -342,6 +348,8 @@
       ctx_prev_lo[ctx_wp]  <= sym_prev_lo;
       ctx_prev_hi[ctx_wp]  <= sym_prev_hi;
       ctx_act[ctx_wp]      <= active;
+      ctx_fix[ctx_wp]      <= fix;
+      ctx_fix_cand[ctx_wp] <= fix_cand;
     end
     if (div_step == 3'd1) begin
       ctx_q[div_idx]   <= div_q;
@@ -698,6 +706,8 @@
       fin_cand      <= st_tag[SF][1:0];
       fin_group_end <= st_tag[SF][2];
       fin_set       <= act_f[3*st_tag[SF][1:0] +: 3];
+      fin_fix       <= ctx_fix[cx_f];
+      fin_fix_cand  <= ctx_fix_cand[cx_f];
     end
     if (st_v[SF] && st_ps[SF]) begin
       fin_first <= st_tag[SF][0];
diff -ruN a/rtl/sylph_ce.sv b/rtl/sylph_ce.sv
--- a/rtl/sylph_ce.sv	2026-12-25 15:20:19.156861617 +0000
+++ b/rtl/sylph_ce.sv	2026-12-25 15:20:19.187358061 +0000
@@ -241,6 +241,8 @@
 
   // SCHEDULE
   logic [11:0]      active;
+  logic             fix;
+  logic [1:0]       fix_cand;
   logic             coef_ce;
   logic [7:0]       coef_addr;
   logic [LANES-1:0] lane_load;
@@ -255,6 +257,8 @@
   logic             fin_group_end;
   logic             fin_par;
   logic [2:0]       fin_set;
+  logic             fin_fix;
+  logic [1:0]       fin_fix_cand;
   logic [23:0]      fin_tgt;
   logic [8:0]       fin_rb;
   logic [3:0]       fin_re;
@@ -287,6 +291,8 @@
     .tag_err_rb1   (tag_err_rb1),
     .credit_sent   (credit_sent),
     .active        (active),
+    .fix           (fix),
+    .fix_cand      (fix_cand),
     .d_valid       (d_valid),
     .d_pass        (d_pass),
     .d_base_g      (d_base_g),
@@ -310,6 +316,8 @@
     .fin_group_end (fin_group_end),
     .fin_par       (fin_par),
     .fin_set       (fin_set),
+    .fin_fix       (fin_fix),
+    .fin_fix_cand  (fin_fix_cand),
     .fin_tgt       (fin_tgt),
     .fin_rb        (fin_rb),
     .fin_re        (fin_re),
@@ -378,6 +386,8 @@
     .fin_group_end (fin_group_end),
     .fin_par       (fin_par),
     .fin_set       (fin_set),
+    .fin_fix       (fin_fix),
+    .fin_fix_cand  (fin_fix_cand),
     .fin_tgt       (fin_tgt),
     .lane_acc_i    (lane_acc_i),
     .lane_acc_q    (lane_acc_q),
@@ -467,6 +477,8 @@
     .hold_wait    (hold_wait),
     .commit       (commit),
     .active       (active),
+    .fix          (fix),
+    .fix_cand     (fix_cand),
     .coef_wr_en   (coef_wr_en),
     .coef_wr_addr (coef_wr_addr),
     .coef_wr_data (coef_wr_data)
