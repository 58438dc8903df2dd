// Sylph-CE top: DMRS channel interpolator with its register port and coarse clock gates.
module sylph_ce (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // pilots and credits
  input  logic        pil_valid,
  input  logic        pil_first,
  input  logic        pil_last,
  input  logic [2:0]  pil_port,
  input  logic [3:0]  pil_sym,
  input  logic [8:0]  pil_rb,
  input  logic [8:0]  pil_nrb,
  input  logic [11:0] pil_i,
  input  logic [11:0] pil_q,
  output logic        crd_valid,

  // estimates
  output logic        est_valid,
  output logic        est_first,
  output logic        est_last,
  output logic [2:0]  est_port,
  output logic [3:0]  est_sym,
  output logic [8:0]  est_rb,
  output logic [3:0]  est_re,
  output logic [15:0] est_i,
  output logic [15:0] est_q,
  output logic [2:0]  est_win,
  output logic [31:0] est_err,
  output logic        est_flag,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  localparam int LANES = 8;

  // Chains are stitched after placement.
  assign scan_out = 24'd0;

  // CORE RESET REGISTER
  // Every core unit takes the registered reset, so the pin reaches this one register and the
  // reset registers behind it are not port registers. The reset acts and releases one edge after
  // the pin.
  logic core_rst_n_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  // COARSE CLOCK GATES
  // sched loads the enables one cycle ahead. Its enable registers reset to 1, so every gate is
  // open from the third edge at which core_rst_n is low. A register behind a gate that is already
  // open at the second edge takes the reset at the second edge, and every other gated register at
  // the third.
  // The gates take their enables against the early clock near the root of the tree, so each enable
  // comes straight from its register, and the reset does not reach it.
  logic             ing_en;
  logic             dp_en;
  logic             err_en;
  logic             est_en;
  logic [LANES-1:0] lane_en;
  logic             clk_ing;
  logic             clk_dp;
  logic             clk_err;
  logic             clk_est;
  logic [LANES-1:0] clk_lane;

  clk_gate u_gate_ing (
    .clk     (core_clk),
    .en      (ing_en),
    .test_en (scan_en),
    .gclk    (clk_ing)
  );

  clk_gate u_gate_dp (
    .clk     (core_clk),
    .en      (dp_en),
    .test_en (scan_en),
    .gclk    (clk_dp)
  );

  clk_gate u_gate_err (
    .clk     (core_clk),
    .en      (err_en),
    .test_en (scan_en),
    .gclk    (clk_err)
  );

  clk_gate u_gate_est (
    .clk     (core_clk),
    .en      (est_en),
    .test_en (scan_en),
    .gclk    (clk_est)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    clk_gate u_gate_lane (
      .clk     (core_clk),
      .en      (lane_en[l]),
      .test_en (scan_en),
      .gclk    (clk_lane[l])
    );
  end

  // INGEST
  logic         credit_sent;
  logic         sym_start;
  logic [2:0]   sym_port;
  logic [3:0]   sym_sym;
  logic [8:0]   sym_first_rb;
  logic [8:0]   sym_nrb;
  logic         sym_store;
  logic         sym_prev_en;
  logic [10:0]  sym_prev_lo;
  logic [10:0]  sym_prev_hi;
  logic         rx_busy;
  logic         wr_store;
  logic [10:0]  wr_done_g;
  logic         wr_req;
  logic         wr_sel;
  logic [8:0]   wr_addr;
  logic [127:0] wr_data;
  logic         wr_gnt;
  logic [8:0]   tag_err_rb0;
  logic [8:0]   tag_err_rb1;
  logic         perr_pulse;
  logic         drop_pulse;
  logic         pil_seen;

  // The receiver counts drops and credits on every pilot, so it stays on the root clock and the
  // coarse gate covers the stores and the window logic.
  pil_ingest u_ingest (
    .clk          (core_clk),
    .rst_n        (core_rst_n_q),
    .pil_valid    (pil_valid),
    .pil_first    (pil_first),
    .pil_last     (pil_last),
    .pil_port     (pil_port),
    .pil_sym      (pil_sym),
    .pil_rb       (pil_rb),
    .pil_nrb      (pil_nrb),
    .pil_i        (pil_i),
    .pil_q        (pil_q),
    .credit_sent  (credit_sent),
    .sym_start    (sym_start),
    .sym_port     (sym_port),
    .sym_sym      (sym_sym),
    .sym_first_rb (sym_first_rb),
    .sym_nrb      (sym_nrb),
    .sym_store    (sym_store),
    .sym_prev_en  (sym_prev_en),
    .sym_prev_lo  (sym_prev_lo),
    .sym_prev_hi  (sym_prev_hi),
    .rx_busy      (rx_busy),
    .wr_store     (wr_store),
    .wr_done_g    (wr_done_g),
    .wr_req       (wr_req),
    .wr_sel       (wr_sel),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_gnt       (wr_gnt),
    .tag_err_rb0  (tag_err_rb0),
    .tag_err_rb1  (tag_err_rb1),
    .perr_pulse   (perr_pulse),
    .drop_pulse   (drop_pulse),
    .pil_seen     (pil_seen)
  );

  // PILOT STORES
  logic [1:0]   rd_req;
  logic [8:0]   rd_addr0;
  logic [8:0]   rd_addr1;
  logic [127:0] rd_data0;
  logic [127:0] rd_data1;

  pil_store u_store (
    .clk      (clk_ing),
    .rst_n    (core_rst_n_q),
    .test_en  (scan_en),
    .wr_req   (wr_req),
    .wr_sel   (wr_sel),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .wr_gnt   (wr_gnt),
    .rd_req   (rd_req),
    .rd_addr0 (rd_addr0),
    .rd_addr1 (rd_addr1),
    .rd_data0 (rd_data0),
    .rd_data1 (rd_data1)
  );

  // WINDOWS
  logic         d_valid;
  logic         d_pass;
  logic [10:0]  d_base_g;
  logic [2:0]   d_zero;
  logic [10:0]  d_tgt_g;
  logic         d_cur_store;
  logic         d_prev_en;
  logic [10:0]  d_prev_lo;
  logic [10:0]  d_prev_hi;
  logic [191:0] w_data;
  logic [23:0]  w_tgt;

  win_fetch u_window (
    .clk         (clk_ing),
    .rst_n       (core_rst_n_q),
    .d_valid     (d_valid),
    .d_pass      (d_pass),
    .d_base_g    (d_base_g),
    .d_zero      (d_zero),
    .d_tgt_g     (d_tgt_g),
    .d_cur_store (d_cur_store),
    .d_prev_en   (d_prev_en),
    .d_prev_lo   (d_prev_lo),
    .d_prev_hi   (d_prev_hi),
    .wr_store    (wr_store),
    .wr_done_g   (wr_done_g),
    .rd_req      (rd_req),
    .rd_addr0    (rd_addr0),
    .rd_addr1    (rd_addr1),
    .rd_data0    (rd_data0),
    .rd_data1    (rd_data1),
    .w_valid     (),
    .w_data      (w_data),
    .w_tgt       (w_tgt)
  );

  // SCHEDULE
  logic [11:0]      active;
  logic             coef_ce;
  logic [7:0]       coef_addr;
  logic [LANES-1:0] lane_load;
  logic [2:0]       win_set0;
  logic [2:0]       win_set1;
  logic [31:0]      win_sum0;
  logic [31:0]      win_sum1;
  logic             fin_valid;
  logic             fin_pass;
  logic [LANES-1:0] fin_sel;
  logic [1:0]       fin_cand;
  logic             fin_group_end;
  logic             fin_par;
  logic [2:0]       fin_set;
  logic [23:0]      fin_tgt;
  logic [8:0]       fin_rb;
  logic [3:0]       fin_re;
  logic             fin_first;
  logic             fin_last;
  logic [2:0]       fin_port;
  logic [3:0]       fin_sym;
  logic             fin_flag;
  logic             fin_win_par;
  logic             hold_wait;
  logic             commit;
  logic             busy;

  sched u_sched (
    .clk           (core_clk),
    .clk_dp        (clk_dp),
    .rst_n         (core_rst_n_q),
    .pil_valid     (pil_valid),
    .rx_busy       (rx_busy),
    .sym_start     (sym_start),
    .sym_port      (sym_port),
    .sym_sym       (sym_sym),
    .sym_first_rb  (sym_first_rb),
    .sym_nrb       (sym_nrb),
    .sym_store     (sym_store),
    .sym_prev_en   (sym_prev_en),
    .sym_prev_lo   (sym_prev_lo),
    .sym_prev_hi   (sym_prev_hi),
    .tag_err_rb0   (tag_err_rb0),
    .tag_err_rb1   (tag_err_rb1),
    .credit_sent   (credit_sent),
    .active        (active),
    .d_valid       (d_valid),
    .d_pass        (d_pass),
    .d_base_g      (d_base_g),
    .d_zero        (d_zero),
    .d_tgt_g       (d_tgt_g),
    .d_cur_store   (d_cur_store),
    .d_prev_en     (d_prev_en),
    .d_prev_lo     (d_prev_lo),
    .d_prev_hi     (d_prev_hi),
    .coef_ce       (coef_ce),
    .coef_addr     (coef_addr),
    .lane_load     (lane_load),
    .w_tgt         (w_tgt),
    .win_set0      (win_set0),
    .win_set1      (win_set1),
    .fin_valid     (fin_valid),
    .fin_pass      (fin_pass),
    .fin_lane      (),
    .fin_sel       (fin_sel),
    .fin_cand      (fin_cand),
    .fin_group_end (fin_group_end),
    .fin_par       (fin_par),
    .fin_set       (fin_set),
    .fin_tgt       (fin_tgt),
    .fin_rb        (fin_rb),
    .fin_re        (fin_re),
    .fin_first     (fin_first),
    .fin_last      (fin_last),
    .fin_port      (fin_port),
    .fin_sym       (fin_sym),
    .fin_flag      (fin_flag),
    .fin_win_par   (fin_win_par),
    .crd_valid     (crd_valid),
    .hold_wait     (hold_wait),
    .commit        (commit),
    .busy          (busy),
    .lane_en       (lane_en),
    .err_en        (err_en),
    .est_en        (est_en),
    .ing_en        (ing_en),
    .dp_en         (dp_en)
  );

  // COEFFICIENT STORE
  // Held writes commit while the engine is drained and every coarse gate may be off, so the
  // store runs on the root clock.
  logic         coef_wr_en;
  logic [7:0]   coef_wr_addr;
  logic [191:0] coef_wr_data;
  logic [191:0] coef_word;

  coef_store u_coef (
    .clk     (core_clk),
    .rst_n   (core_rst_n_q),
    .test_en (scan_en),
    .rd_ce   (coef_ce),
    .rd_addr (coef_addr),
    .wr_en   (coef_wr_en),
    .wr_addr (coef_wr_addr),
    .wr_data (coef_wr_data),
    .rdata   (coef_word)
  );

  // LANES
  logic [LANES*20-1:0] lane_acc_i;
  logic [LANES*20-1:0] lane_acc_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane u_lane (
      .clk       (clk_lane[l]),
      .rst_n     (core_rst_n_q),
      .load      (lane_load[l]),
      .coef      (coef_word),
      .win       (w_data),
      .acc_i     (lane_acc_i[20*l +: 20]),
      .acc_q     (lane_acc_q[20*l +: 20]),
      .acc_valid ()
    );
  end

  // WINNER SELECTION
  err_select u_err (
    .clk           (clk_err),
    .rst_n         (core_rst_n_q),
    .fin_valid     (fin_valid),
    .fin_pass      (fin_pass),
    .fin_sel       (fin_sel),
    .fin_cand      (fin_cand),
    .fin_group_end (fin_group_end),
    .fin_par       (fin_par),
    .fin_set       (fin_set),
    .fin_tgt       (fin_tgt),
    .lane_acc_i    (lane_acc_i),
    .lane_acc_q    (lane_acc_q),
    .win_set0      (win_set0),
    .win_set1      (win_set1),
    .win_cand0     (),
    .win_cand1     (),
    .win_sum0      (win_sum0),
    .win_sum1      (win_sum1)
  );

  // ESTIMATE OUTPUT
  est_out u_est (
    .clk         (clk_est),
    .rst_n       (core_rst_n_q),
    .fin_valid   (fin_valid),
    .fin_pass    (fin_pass),
    .fin_sel     (fin_sel),
    .fin_first   (fin_first),
    .fin_last    (fin_last),
    .fin_port    (fin_port),
    .fin_sym     (fin_sym),
    .fin_rb      (fin_rb),
    .fin_re      (fin_re),
    .fin_flag    (fin_flag),
    .fin_win_par (fin_win_par),
    .lane_acc_i  (lane_acc_i),
    .lane_acc_q  (lane_acc_q),
    .win_set0    (win_set0),
    .win_set1    (win_set1),
    .win_sum0    (win_sum0),
    .win_sum1    (win_sum1),
    .est_valid   (est_valid),
    .est_first   (est_first),
    .est_last    (est_last),
    .est_port    (est_port),
    .est_sym     (est_sym),
    .est_rb      (est_rb),
    .est_re      (est_re),
    .est_i       (est_i),
    .est_q       (est_q),
    .est_win     (est_win),
    .est_err     (est_err),
    .est_flag    (est_flag)
  );

  // REGISTER PORT
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  reg_if u_reg_if (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  reg_file u_reg_file (
    .clk          (core_clk),
    .rst_n        (core_rst_n_q),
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

endmodule
