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
  logic [5:0]  neg;

  assign recoded = {b, 1'b0};

  for (genvar row = 0; row < 6; row++) begin : g_encoder
    assign one[row] = recoded[2*row+1] ^ recoded[2*row];
    assign two[row] = (recoded[2*row+2] & ~recoded[2*row+1] & ~recoded[2*row]) | (~recoded[2*row+2] & recoded[2*row+1] & recoded[2*row]);
    assign neg[row] = recoded[2*row+2] & ~(recoded[2*row+1] & recoded[2*row]);
  end

  // RETAINED PARTIAL PRODUCTS
  logic [4:0]  row0;  // columns 8 to 12
  logic [6:0]  row1;  // columns 8 to 14
  logic [8:0]  row2;  // columns 8 to 16
  logic [10:0] row3;  // columns 8 to 18
  logic [12:0] row4;  // columns 8 to 20
  logic [12:0] row5;  // columns 10 to 22

  assign row0 = (({a[11], a[11:8]} & {5{one[0]}}) | (a[11:7] & {5{two[0]}})) ^ {5{neg[0]}};
  assign row1 = (({a[11], a[11:6]} & {7{one[1]}}) | (a[11:5] & {7{two[1]}})) ^ {7{neg[1]}};
  assign row2 = (({a[11], a[11:4]} & {9{one[2]}}) | (a[11:3] & {9{two[2]}})) ^ {9{neg[2]}};
  assign row3 = (({a[11], a[11:2]} & {11{one[3]}}) | (a[11:1] & {11{two[3]}})) ^ {11{neg[3]}};
  assign row4 = (({a[11], a} & {13{one[4]}}) | ({a, 1'b0} & {13{two[4]}})) ^ {13{neg[4]}};
  assign row5 = (({a[11], a} & {13{one[5]}}) | ({a, 1'b0} & {13{two[5]}})) ^ {13{neg[5]}};

  // MAJOR TRUNCATED COLUMN
  logic [3:0] major;  // column 7 bits of rows 0 to 3

  assign major[0] = ((a[7] & one[0]) | (a[6] & two[0])) ^ neg[0];
  assign major[1] = ((a[5] & one[1]) | (a[4] & two[1])) ^ neg[1];
  assign major[2] = ((a[3] & one[2]) | (a[2] & two[2])) ^ neg[2];
  assign major[3] = ((a[1] & one[3]) | (a[0] & two[3])) ^ neg[3];

  // TRUNCATION CORRECTION
  logic [3:0] nonzero;
  logic [3:0] estimate;  // quarters of the column 8 weight

  assign nonzero = one[3:0] | two[3:0];
  assign estimate = {2'd0, major[0], 1'b0} + {2'd0, major[1], 1'b0} + {2'd0, major[2], 1'b0} + {2'd0, major[3], 1'b0} + {3'd0, nonzero[0]} + {3'd0, nonzero[1]} + {3'd0, nonzero[2]} + {3'd0, nonzero[3]} + {3'd0, neg[3]} + 4'd1;

  // SUM OF RETAINED COLUMNS
  // 16'hAAB0 holds the constant ones that replace every row's sign extension.
  assign p = {11'd0, ~row0[4], row0[3:0]}
           + {9'd0, ~row1[6], row1[5:0]}
           + {7'd0, ~row2[8], row2[7:0]}
           + {5'd0, ~row3[10], row3[9:0]}
           + {3'd0, ~row4[12], row4[11:0]}
           + {1'b0, ~row5[12], row5[11:0], 2'b00}
           + {13'd0, neg[5], 1'b0, neg[4]}
           + 16'hAAB0
           + {12'd0, estimate >> 2};

endmodule
