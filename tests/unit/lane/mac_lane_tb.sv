// Self-checking testbench that compares mac_lane with item vectors from the model.
module mac_lane_tb;

  logic               clk;
  logic               rst_n;
  logic               load;
  logic [191:0]       coef;
  logic [191:0]       win;
  logic signed [19:0] acc_i;
  logic signed [19:0] acc_q;
  logic               acc_valid;

  mac_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .coef(coef),
    .win(win),
    .acc_i(acc_i),
    .acc_q(acc_q),
    .acc_valid(acc_valid)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  // Each line: gap before the item (cycles), coefficient word, window word, expected I, expected Q.
  localparam int MAX_ITEMS = 4096;

  logic [31:0]  gap_mem [MAX_ITEMS];
  logic [191:0] coef_mem [MAX_ITEMS];
  logic [191:0] win_mem [MAX_ITEMS];
  logic [19:0]  exp_i_mem [MAX_ITEMS];
  logic [19:0]  exp_q_mem [MAX_ITEMS];

  string path;
  int    count;
  int    file;
  int    fields;
  int    issued;
  int    checked;
  int    passed;
  int    failed;
  int    idle_toggles;
  logic [47:0] held_operands;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(file) && count < MAX_ITEMS) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", gap_mem[count], coef_mem[count], win_mem[count],
                       exp_i_mem[count], exp_q_mem[count]);
      if (fields != 5) begin
        $fatal(1, "malformed vector line %0d", count + 1);
      end
      count++;
    end
    $fclose(file);
  end

  // STIMULUS
  initial begin
    rst_n = 1'b0;
    load = 1'b0;
    coef = '0;
    win = '0;
    issued = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (issued < count) begin
      repeat (gap_mem[issued]) @(posedge clk);
      load <= 1'b1;
      coef <= coef_mem[issued];
      win <= win_mem[issued];
      @(posedge clk);
      load <= 1'b0;
      coef <= 'x;
      win <= 'x;
      issued++;
      repeat (7) @(posedge clk);
    end
  end

  // CHECK RESULTS
  initial begin
    checked = 0;
    passed = 0;
    failed = 0;
    wait (count > 0);
    while (checked < count) begin
      @(posedge clk);
      if (acc_valid) begin
        if (acc_i === exp_i_mem[checked] && acc_q === exp_q_mem[checked]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("item %0d: acc %0d %0d, expected %0d %0d", checked, acc_i, acc_q,
                     $signed(exp_i_mem[checked]), $signed(exp_q_mem[checked]));
          end
        end
        checked++;
      end
    end
    repeat (12) @(posedge clk);
    if (idle_toggles != 0) begin
      failed++;
      $display("operands toggled %0d times while the lane was idle", idle_toggles);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mac_lane mismatches");
    end
    $finish;
  end

  // OPERAND ISOLATION
  always @(posedge clk) begin
    if (!rst_n) begin
      idle_toggles <= 0;
    end else begin
      held_operands <= {dut.wr_op, dut.wi_op, dut.xr_op, dut.xi_op};
      if (!dut.op_valid && dut.prod_valid == 1'b0 && {dut.wr_op, dut.wi_op, dut.xr_op, dut.xi_op} !== held_operands
          && !$isunknown(held_operands)) begin
        idle_toggles <= idle_toggles + 1;
      end
    end
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
