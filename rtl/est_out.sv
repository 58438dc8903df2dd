// Rounding, saturation and the est_ pin registers.
module est_out (
  input  logic          clk,
  input  logic          rst_n,

  // finishing item from sched, cycle S+j+13
  input  logic          fin_valid,
  input  logic          fin_pass,
  input  logic [7:0]    fin_sel,          // finishing lane, one-hot
  input  logic          fin_first,
  input  logic          fin_last,
  input  logic [2:0]    fin_port,
  input  logic [3:0]    fin_sym,
  input  logic [8:0]    fin_rb,
  input  logic [3:0]    fin_re,
  input  logic          fin_flag,
  input  logic          fin_win_par,

  // lane accumulators, lane l at [20l+19:20l]
  input  logic [159:0]  lane_acc_i,
  input  logic [159:0]  lane_acc_q,

  // winners from err_select
  input  logic [2:0]    win_set0,
  input  logic [2:0]    win_set1,
  input  logic [31:0]   win_sum0,
  input  logic [31:0]   win_sum1,

  // pins
  output logic          est_valid,
  output logic          est_first,
  output logic          est_last,
  output logic [2:0]    est_port,
  output logic [3:0]    est_sym,
  output logic [8:0]    est_rb,
  output logic [3:0]    est_re,
  output logic [15:0]   est_i,
  output logic [15:0]   est_q,
  output logic [2:0]    est_win,
  output logic [31:0]   est_err,
  output logic          est_flag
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

  // ROUND AND SATURATE
  logic signed [20:0] rnd_i;
  logic signed [20:0] rnd_q;
  logic [15:0]        sat_i;
  logic [15:0]        sat_q;
  logic               take;

  assign rnd_i = 21'(acc_i) + 21'sd2;
  assign rnd_q = 21'(acc_q) + 21'sd2;
  assign take  = fin_valid && fin_pass;

  always_comb begin
    if (rnd_i[20:17] == 4'b0000 || rnd_i[20:17] == 4'b1111) begin
      sat_i = rnd_i[17:2];
    end else begin
      sat_i = rnd_i[20] ? 16'h8000 : 16'h7fff;
    end
  end

  always_comb begin
    if (rnd_q[20:17] == 4'b0000 || rnd_q[20:17] == 4'b1111) begin
      sat_q = rnd_q[17:2];
    end else begin
      sat_q = rnd_q[20] ? 16'h8000 : 16'h7fff;
    end
  end

  // PIN REGISTERS, EDGE S+j+14
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_first <= 1'b0;
      est_last  <= 1'b0;
      est_port  <= 3'd0;
      est_sym   <= 4'd0;
      est_rb    <= 9'd0;
      est_re    <= 4'd0;
      est_i     <= 16'd0;
      est_q     <= 16'd0;
      est_win   <= 3'd0;
      est_err   <= 32'd0;
      est_flag  <= 1'b0;
    end else if (take) begin
      est_first <= fin_first;
      est_last  <= fin_last;
      est_port  <= fin_port;
      est_sym   <= fin_sym;
      est_rb    <= fin_rb;
      est_re    <= fin_re;
      est_i     <= sat_i;
      est_q     <= sat_q;
      est_win   <= fin_win_par ? win_set1 : win_set0;
      est_err   <= fin_win_par ? win_sum1 : win_sum0;
      est_flag  <= fin_flag;
    end
  end

endmodule
