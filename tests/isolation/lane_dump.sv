module lane_dump;
  timeunit 1ns;
  timeprecision 1ps;

  sylph_ce_tb bench ();

  logic core_clk;

  assign core_clk = bench.core_clk;

  // TRACE
  // The arguments of $dumpvars are ignored by Verilator, so lane_dump.vlt selects the lane scopes.
  string path = "lanes.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", path));
    $dumpfile(path);
    $dumpvars;
  end

endmodule
