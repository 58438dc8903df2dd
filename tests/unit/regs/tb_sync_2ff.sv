`timescale 1ps/1ps

module tb_sync_2ff;

  logic       clk   = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] d     = 3'b000;
  logic [2:0] q;

  initial begin
    forever #500 clk = !clk;
  end

  sync_2ff #(
    .WIDTH (3),
    .RESET (3'b101)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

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

  initial begin
    logic [2:0] history [3];
    repeat (3) begin
      @(posedge clk);
      #1;
      d = 3'($urandom);
    end
    check(q == 3'b101, "reset value");
    rst_n = 1'b1;
    history[0] = d;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle >= 1) begin
        check(q == history[1], $sformatf("two-edge delay, cycle %0d", cycle));
      end
      history[2] = history[1];
      history[1] = history[0];
      d          = 3'($urandom);
      history[0] = d;
    end
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(q == 3'b101, "reset value again");
    $finish;
  end

  final begin
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $c("std::exit(1);");
    end
  end

endmodule
