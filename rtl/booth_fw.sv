// Fixed-width radix-4 Booth multiplier that keeps product columns 8 to 23.
module booth_fw (
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  output logic signed [15:0] p
);

  // BOOTH ENCODERS
  logic [12:0] recoded;  // b with b[-1] = 0 below it
  logic [5:0]  one;
  logic [5:0]  two;
  logic [5:3]  neg;
  logic [3:0]  nonzero;

  assign recoded = {b, 1'b0};

  for (genvar row = 0; row < 6; row++) begin : g_encoder
    assign one[row] = recoded[2*row+1] ^ recoded[2*row];
    assign two[row] = (recoded[2*row+2] & ~recoded[2*row+1] & ~recoded[2*row]) | (~recoded[2*row+2] & recoded[2*row+1] & recoded[2*row]);
  end

  for (genvar row = 3; row < 6; row++) begin : g_negate
    assign neg[row] = recoded[2*row+2] & ~(recoded[2*row+1] & recoded[2*row]);
  end

  assign nonzero = one[3:0] | two[3:0];

  // PARTIAL PRODUCTS
  // A row is inverted by the top bit of its triplet instead of by neg_i. The two differ only for
  // triplet 111, whose row the select clears anyway, and the inversion no longer waits for the
  // encoder.
  logic [13:0] flipped [6];  // {a[11], a, a[-1]} of each row, inverted
  logic [12:0] pp [6];

  for (genvar row = 0; row < 6; row++) begin : g_select
    assign flipped[row] = {a[11], a, 1'b0} ^ {14{recoded[2*row+2]}};
    assign pp[row] = (flipped[row][13:1] & {13{one[row]}}) | (flipped[row][12:0] & {13{two[row]}});
  end

  // ROWS, COLUMNS 6 TO 23
  // Row 0 ends in s, s, ~s and every other row in 1, ~s. Their sum equals the inverted sign bits
  // plus 16'hAAB0, so no separate constant row is needed. Column 7 holds the major bits and column
  // 6 the nonzero flags, neg_3 and a one, so the carry out of these two columns is exactly the
  // truncation correction.
  logic [17:0] row0;
  logic [17:0] row1;
  logic [17:0] row2;
  logic [17:0] row3;
  logic [17:0] row4;
  logic [17:0] row5;
  logic [17:0] extra;  // neg_5, the seventh bit of column 10

  assign row0 = {9'd0, ~pp[0][12], pp[0][12], pp[0][12], pp[0][11:7], nonzero[0]};
  assign row1 = {8'd0, 1'b1, ~pp[1][12], pp[1][11:5], nonzero[1]};
  assign row2 = {6'd0, 1'b1, ~pp[2][12], pp[2][11:3], nonzero[2]};
  assign row3 = {4'd0, 1'b1, ~pp[3][12], pp[3][11:1], nonzero[3]};
  assign row4 = {2'd0, 1'b1, ~pp[4][12], pp[4][11:0], 1'b0, neg[3]};
  assign row5 = {1'b1, ~pp[5][12], pp[5][11:0], 1'b0, neg[4], 1'b0, 1'b1};
  assign extra = {13'd0, neg[5], 4'd0};

  // CARRY-SAVE TREE
  // Each step is a row of full adders with its carries moved up one column. neg_5 comes early
  // from the encoder and joins in the last step.
  function automatic logic [35:0] compress(input logic [17:0] x, input logic [17:0] y, input logic [17:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  logic [17:0] sum1;
  logic [17:0] carry1;
  logic [17:0] sum2;
  logic [17:0] carry2;
  logic [17:0] sum3;
  logic [17:0] carry3;
  logic [17:0] sum4;
  logic [17:0] carry4;
  logic [17:0] sum5;
  logic [17:0] carry5;

  assign {carry1, sum1} = compress(row0, row1, row2);
  assign {carry2, sum2} = compress(row3, row4, row5);
  assign {carry3, sum3} = compress(sum1, carry1, sum2);
  assign {carry4, sum4} = compress(sum3, carry3, carry2);
  assign {carry5, sum5} = compress(sum4, carry4, extra);

  // FINAL ADDER
  // Columns 6 and 7 only pass their carry on to column 8.
  logic [17:0] total;

  assign total = sum5 + carry5;
  assign p = 16'(total >> 2);

endmodule
