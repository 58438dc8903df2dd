`timescale 1ps/1ps

module tb_clk_gate;

  logic clk     = 1'b0;
  logic en      = 1'b0;
  logic test_en = 1'b0;
  logic gclk;

  initial begin
    forever #470 clk = !clk;
  end

  clk_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // GATED COUNTER
  int gated_edges = 0;

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ps", what, $time);
    end
  endtask

  // The enable changes just after the rising edge, as from a flop on clk, and a glitch is
  // placed in the high phase, where the gate must ignore it.
  initial begin
    int expected = 0;
    int start;
    @(posedge clk);
    #50;
    start = gated_edges;
    for (int cycle = 0; cycle < 400; cycle++) begin
      logic next_en;
      logic next_test;
      next_en   = 1'($urandom);
      next_test = ($urandom % 8) == 0;
      en        = next_en;
      test_en   = next_test;
      if (next_en || next_test) begin
        expected++;
      end
      #100;
      if (!next_en && !next_test && (cycle % 3) == 0) begin
        en = 1'b1;
        #100;
        en = 1'b0;
      end
      @(posedge clk);
      #50;
    end
    check(gated_edges - start == expected, $sformatf("gated edges %0d, expected %0d", gated_edges - start, expected));

    en      = 1'b0;
    test_en = 1'b0;
    start   = gated_edges;
    repeat (20) @(posedge clk);
    #50;
    check(gated_edges == start, "no edges while disabled");

    test_en = 1'b1;
    start   = gated_edges;
    repeat (20) @(posedge clk);
    #50;
    check(gated_edges - start == 20, "test enable opens the gate");
    test_en = 1'b0;
    @(posedge clk);
    #50;
    check(gclk == 1'b0, "gated clock low after the test enable falls");
    $finish;
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $c("std::exit(1);");
    end
  end

endmodule
