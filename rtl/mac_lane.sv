// Tap-serial complex multiply-accumulate lane.
module mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,       // capture filter and window at the next edge
  input  logic [191:0]       coef,
  input  logic [191:0]       win,
  output logic signed [19:0] acc_i,
  output logic signed [19:0] acc_q,
  output logic               acc_valid
);

  // ITEM REGISTERS
  logic [191:0] filt_q;
  logic [191:0] win_q;
  logic         run;
  logic [2:0]   tap;

  always_ff @(posedge clk) begin
    if (load) begin
      filt_q <= coef;
      win_q  <= win;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (load) begin
      run <= 1'b1;
    end else if (tap == 3'd7) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap <= 3'd0;
    end else if (load) begin
      tap <= 3'd0;
    end else if (run) begin
      tap <= tap + 3'd1;
    end
  end

  // TAP SELECT
  logic [23:0] coef_tap;
  logic [23:0] win_tap;

  assign coef_tap = filt_q[tap*24 +: 24];
  assign win_tap  = win_q[tap*24 +: 24];

  // OPERAND ISOLATION
  // The operands only change while the lane has an item, so idle multipliers see no toggles.
  logic signed [11:0] wr_op;
  logic signed [11:0] wi_op;
  logic signed [11:0] xr_op;
  logic signed [11:0] xi_op;

  always_ff @(posedge clk) begin
    if (run) begin
      wr_op <= coef_tap[11:0];
      wi_op <= coef_tap[23:12];
      xr_op <= win_tap[11:0];
      xi_op <= win_tap[23:12];
    end
  end

  // STAGE FLAGS
  logic op_valid;
  logic op_first;
  logic op_last;
  logic prod_valid;
  logic prod_first;
  logic prod_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid   <= 1'b0;
      op_first   <= 1'b0;
      op_last    <= 1'b0;
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      prod_last  <= 1'b0;
      acc_valid  <= 1'b0;
    end else begin
      op_valid   <= run;
      op_first   <= run && (tap == 3'd0);
      op_last    <= run && (tap == 3'd7);
      prod_valid <= op_valid;
      prod_first <= op_first;
      prod_last  <= op_last;
      acc_valid  <= prod_last;
    end
  end

  // MULTIPLIERS
  logic signed [15:0] p_rr;
  logic signed [15:0] p_ii;
  logic signed [15:0] p_ri;
  logic signed [15:0] p_ir;

  booth_fw u_mul_rr (.a(xr_op), .b(wr_op), .p(p_rr));
  booth_fw u_mul_ii (.a(xi_op), .b(wi_op), .p(p_ii));
  booth_fw u_mul_ri (.a(xr_op), .b(wi_op), .p(p_ri));
  booth_fw u_mul_ir (.a(xi_op), .b(wr_op), .p(p_ir));

  // PRODUCT REGISTERS
  logic signed [15:0] prod_rr;
  logic signed [15:0] prod_ii;
  logic signed [15:0] prod_ri;
  logic signed [15:0] prod_ir;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      prod_rr <= p_rr;
      prod_ii <= p_ii;
      prod_ri <= p_ri;
      prod_ir <= p_ir;
    end
  end

  // COMPLEX ACCUMULATE
  logic signed [19:0] base_i;
  logic signed [19:0] base_q;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  assign base_i = prod_first ? 20'sd0 : acc_i;
  assign base_q = prod_first ? 20'sd0 : acc_q;
  assign sum_i  = base_i + 20'(prod_rr) - 20'(prod_ii);
  assign sum_q  = base_q + 20'(prod_ri) + 20'(prod_ir);

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end
  end

endmodule
