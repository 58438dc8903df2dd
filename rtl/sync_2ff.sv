// Two-flop synchronizer for a level crossing into the clk domain.
module sync_2ff #(
  parameter int          WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,      // foreign flop output, no logic in front
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // The first stage has no reset, so its D pin is the crossing wire alone.
  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2 <= RESET;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
