// Pass-1 prediction errors, per-candidate group sums and the winner of each RB group.
module err_select (
  input  logic          clk,
  input  logic          rst_n,

  // finishing item from sched, cycle S+j+13
  input  logic          fin_valid,
  input  logic          fin_pass,
  input  logic [7:0]    fin_sel,          // finishing lane, one-hot
  input  logic [1:0]    fin_cand,
  input  logic          fin_group_end,
  input  logic          fin_par,
  input  logic [2:0]    fin_set,
  input  logic [23:0]   fin_tgt,

  // lane accumulators, lane l at [20l+19:20l]
  input  logic [159:0]  lane_acc_i,
  input  logic [159:0]  lane_acc_q,

  // winner of the last resolved group of each parity
  output logic [2:0]    win_set0,
  output logic [2:0]    win_set1,
  output logic [1:0]    win_cand0,
  output logic [1:0]    win_cand1,
  output logic [31:0]   win_sum0,
  output logic [31:0]   win_sum1
);

  // LANE SELECT
  logic signed [19:0] acc_i;
  logic signed [19:0] acc_q;

  always_comb begin
    acc_i = '0;
    acc_q = '0;
    for (int l = 0; l < 8; l++) begin
      acc_i = acc_i | (lane_acc_i[20*l +: 20] & {20{fin_sel[l]}});
      acc_q = acc_q | (lane_acc_q[20*l +: 20] & {20{fin_sel[l]}});
    end
  end

  // ERROR, EDGE S+j+14
  // e = x - ((acc + 2) >>> 2) = (4x - acc + 1) >>> 2, and 4x + 2 + ~acc is that sum in one adder.
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [20:0] diff_i;
  logic signed [20:0] diff_q;

  assign x_i    = fin_tgt[11:0];
  assign x_q    = fin_tgt[23:12];
  assign diff_i = {{7{x_i[11]}}, x_i, 2'b10} + ~21'(acc_i);
  assign diff_q = {{7{x_q[11]}}, x_q, 2'b10} + ~21'(acc_q);

  logic               e_v;
  logic [1:0]         e_cand;
  logic               e_end;
  logic               e_par;
  logic [2:0]         e_set;
  logic signed [18:0] e_i;
  logic signed [18:0] e_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_v <= 1'b0;
    end else begin
      e_v <= fin_valid && !fin_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (fin_valid && !fin_pass) begin
      e_cand <= fin_cand;
      e_end  <= fin_group_end;
      e_par  <= fin_par;
      e_set  <= fin_set;
      e_i    <= diff_i[20:2];
      e_q    <= diff_q[20:2];
    end
  end

  // SQUARE, PARTIAL SUMS, EDGE S+j+15
  // The square uses u = |e| - 1 for negative e (the ones' complement) plus 2u + 1, so no negation
  // is needed. Its partial-product rows are summed in three interleaved parts of at most three
  // rows per column, and the parts meet in the next stage. For e = -2^16 the test on u passes,
  // but the exact square 2^32 saturates the sum anyway.
  logic             neg_i;
  logic             neg_q;
  logic [18:0]      u_i;
  logic [18:0]      u_q;
  logic             big_i;
  logic             big_q;
  logic [2:0][31:0] part_i;
  logic [2:0][31:0] part_q;

  assign neg_i = e_i[18];
  assign neg_q = e_q[18];
  assign u_i   = e_i ^ {19{neg_i}};
  assign u_q   = e_q ^ {19{neg_q}};
  assign big_i = u_i[18:16] != 3'd0;
  assign big_q = u_q[18:16] != 3'd0;

  // Row k of u * u is u[k] * (2^2k + 2^(2k+2) * (u >> (k+1))).
  always_comb begin
    part_i    = '0;
    part_q    = '0;
    part_i[2] = {15'd0, {16{neg_i}} & u_i[15:0], neg_i};
    part_q[2] = {15'd0, {16{neg_q}} & u_q[15:0], neg_q};
    for (int k = 0; k < 16; k++) begin
      part_i[k % 3] = part_i[k % 3] + ({32{u_i[k]}} & ((32'(u_i[15:0] >> (k + 1)) << (2 * k + 2)) | (32'd1 << (2 * k))));
      part_q[k % 3] = part_q[k % 3] + ({32{u_q[k]}} & ((32'(u_q[15:0] >> (k + 1)) << (2 * k + 2)) | (32'd1 << (2 * k))));
    end
  end

  logic             s1_v;
  logic [1:0]       s1_cand;
  logic             s1_end;
  logic             s1_par;
  logic [2:0]       s1_set;
  logic             s1_big;
  logic [2:0][31:0] s1_part_i;
  logic [2:0][31:0] s1_part_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_v <= 1'b0;
    end else begin
      s1_v <= e_v;
    end
  end

  always_ff @(posedge clk) begin
    if (e_v) begin
      s1_cand   <= e_cand;
      s1_end    <= e_end;
      s1_par    <= e_par;
      s1_set    <= e_set;
      s1_big    <= big_i || big_q;
      s1_part_i <= part_i;
      s1_part_q <= part_q;
    end
  end

  // SQUARE, SUM, EDGE S+j+16
  logic [3:0][31:0] sum;                 // group sum per candidate
  logic [3:0][2:0]  cset;                // set of each candidate
  logic [3:0]       fresh;               // sum restarts at the next error
  logic [33:0]      sq_sum;

  assign sq_sum = 34'(s1_part_i[0]) + 34'(s1_part_i[1]) + 34'(s1_part_i[2])
                + 34'(s1_part_q[0]) + 34'(s1_part_q[1]) + 34'(s1_part_q[2]);

  logic        s2_v;
  logic [1:0]  s2_cand;
  logic        s2_end;
  logic        s2_par;
  logic [2:0]  s2_set;
  logic        s2_big;
  logic [33:0] s2_sq;
  logic [31:0] s2_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_v <= 1'b0;
    end else begin
      s2_v <= s1_v;
    end
  end

  // The candidate's running sum is picked a stage early. Items of one candidate are at least
  // four slots apart, but a group end ahead of this item clears the sum at the same edge.
  always_ff @(posedge clk) begin
    if (s1_v) begin
      s2_cand <= s1_cand;
      s2_end  <= s1_end;
      s2_par  <= s1_par;
      s2_set  <= s1_set;
      s2_big  <= s1_big;
      s2_sq   <= sq_sum;
      s2_base <= (fresh[s1_cand] || (s2_v && s2_end)) ? 32'd0 : sum[s1_cand];
    end
  end

  // GROUP SUMS, EDGE S+j+17
  // A group end marks every sum fresh, so the next group's first errors start from zero even
  // when they follow in the very next cycle.
  logic [34:0] sum_add;
  logic        sum_sat;

  assign sum_add = 35'(s2_base) + 35'(s2_sq);
  assign sum_sat = s2_big || sum_add[34:32] != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 4'hf;
    end else if (s2_v) begin
      if (s2_end) begin
        fresh <= 4'hf;
      end else begin
        fresh[s2_cand] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_v) begin
      sum[s2_cand]  <= sum_sat ? 32'hffff_ffff : sum_add[31:0];
      cset[s2_cand] <= s2_set;
    end
  end

  logic r1_v;
  logic r1_par;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_v <= 1'b0;
    end else begin
      r1_v <= s2_v && s2_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_v && s2_end) begin
      r1_par <= s2_par;
    end
  end

  // PAIR COMPARE, EDGE S+j+18
  logic        r2_v;
  logic        r2_par;
  logic        r2_lo_sel;
  logic        r2_hi_sel;
  logic [31:0] r2_lo_sum;
  logic [31:0] r2_hi_sum;
  logic [2:0]  r2_lo_set;
  logic [2:0]  r2_hi_set;
  logic        pick_1;
  logic        pick_3;

  assign pick_1 = sum[1] < sum[0];
  assign pick_3 = sum[3] < sum[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_v <= 1'b0;
    end else begin
      r2_v <= r1_v;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_v) begin
      r2_par    <= r1_par;
      r2_lo_sel <= pick_1;
      r2_hi_sel <= pick_3;
      r2_lo_sum <= pick_1 ? sum[1] : sum[0];
      r2_hi_sum <= pick_3 ? sum[3] : sum[2];
      r2_lo_set <= pick_1 ? cset[1] : cset[0];
      r2_hi_set <= pick_3 ? cset[3] : cset[2];
    end
  end

  // WINNER, EDGE S+j+19
  logic       pick_hi;
  logic [1:0] win_cand;

  assign pick_hi  = r2_hi_sum < r2_lo_sum;
  assign win_cand = pick_hi ? {1'b1, r2_hi_sel} : {1'b0, r2_lo_sel};

  always_ff @(posedge clk) begin
    if (r2_v && !r2_par) begin
      win_cand0 <= win_cand;
      win_set0  <= pick_hi ? r2_hi_set : r2_lo_set;
      win_sum0  <= pick_hi ? r2_hi_sum : r2_lo_sum;
    end
    if (r2_v && r2_par) begin
      win_cand1 <= win_cand;
      win_set1  <= pick_hi ? r2_hi_set : r2_lo_set;
      win_sum1  <= pick_hi ? r2_hi_sum : r2_lo_sum;
    end
  end

endmodule
