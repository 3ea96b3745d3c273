// Synchronizer and reset synchronizer latency and test-mode bypass
module tb_sync;

  logic clk = 0;
  logic [3:0] d = '0;
  logic [3:0] q;
  logic test_mode = 0;
  logic rst_in_n = 0;
  logic rst_out_n;

  int errors = 0;
  int checks = 0;
  int break_group = 0;
  bit broken = 0;

  always #5 clk = ~clk;

  // +break=N spoils the first expected value of check group N once
  function automatic bit spoil(int group);
    if (group == break_group && !broken) begin
      broken = 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 10) $display("FAIL %s", what);
    end
  endtask

  merc_sync #(.WIDTH(4)) u_sync (
    .clk(clk),
    .d(d),
    .q(q)
  );

  merc_reset_sync u_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n)
  );

  logic [3:0] d_history [3];
  logic rst_history [3];

  initial begin
    void'($value$plusargs("break=%d", break_group));
    for (int n = 0; n < 3; n++) begin
      d_history[n] = 'x;
      rst_history[n] = 1'bx;
    end
    repeat (3) @(negedge clk);
    for (int n = 0; n < 400; n++) begin
      d_history[2] = d_history[1];
      d_history[1] = d_history[0];
      d_history[0] = d;
      rst_history[2] = rst_history[1];
      rst_history[1] = rst_history[0];
      rst_history[0] = rst_in_n;
      if (n >= 3) begin
        // group 1: two cycles through the synchronizer
        check(q === (d_history[2] ^ {3'd0, spoil(1)}), $sformatf("cycle %0d: q %h expected %h", n, q, d_history[2]));

        // group 2: both reset edges two cycles late, or the pin itself in test mode
        check(rst_out_n === ((test_mode ? rst_in_n : rst_history[2]) ^ spoil(2)),
              $sformatf("cycle %0d: rst_out_n %b, pin %b, test_mode %b", n, rst_out_n, rst_in_n, test_mode));
      end
      @(posedge clk);
      #1;
      d = 4'($urandom);
      if ($urandom_range(3, 0) == 0) rst_in_n = ~rst_in_n;
      test_mode = (n >= 300) && $urandom_range(1, 0);
      @(negedge clk);
      if (test_mode) begin
        rst_in_n = ~rst_in_n;
        #1;
        check(rst_out_n === rst_in_n, "test mode follows the pin between edges");
      end
    end

    if (errors != 0) $fatal(1, "tb_sync: %0d of %0d checks failed", errors, checks);
    $display("PASS tb_sync: %0d checks", checks);
    $finish;
  end

endmodule
