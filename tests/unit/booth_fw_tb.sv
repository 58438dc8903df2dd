// Self-checking testbench that compares booth_fw with vectors from the model.
module booth_fw_tb;

  logic signed [11:0] a;
  logic signed [11:0] b;
  logic signed [15:0] p;
  logic signed [15:0] expected;

  booth_fw dut (
    .a(a),
    .b(b),
    .p(p)
  );

  string path;
  int    count;
  int    file;
  int    fields;
  int    passed;
  int    failed;

  initial begin
    // OPEN VECTORS
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    // COMPARE
    passed = 0;
    failed = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h\n", a, b, expected);
      if (fields != 3) begin
        $fatal(1, "malformed vector line after %0d vectors", passed + failed);
      end
      #1;
      if (p === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("mismatch: a=%0d b=%0d p=%0d expected=%0d", a, b, p, expected);
        end
      end
    end
    $fclose(file);

    // REPORT
    $display("%0d passed, %0d failed", passed, failed);
    if (passed + failed != count) begin
      $fatal(1, "read %0d vectors, expected %0d", passed + failed, count);
    end
    if (failed != 0) begin
      $fatal(1, "booth_fw mismatches");
    end
    // No $finish, because Verilator prints a line after it and the summary must stay last.
  end

endmodule
