// Clock gate on the kit's cell model: enable taken while the clock is low, test_en holds it open
module tb_clock_gate;

  logic clk = 0;
  logic en = 0;
  logic test_en = 0;
  logic gclk;

  int errors = 0;
  int checks = 0;
  int break_group = 0;
  bit broken = 0;
  int gated_edges = 0;
  int expected_edges = 0;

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

  merc_clock_gate u_gate (
    .clk(clk),
    .en(en),
    .test_en(test_en),
    .gclk(gclk)
  );

  always @(posedge gclk) gated_edges++;

  initial begin
    logic open;
    void'($value$plusargs("break=%d", break_group));
    repeat (2) @(negedge clk);
    for (int n = 0; n < 300; n++) begin
      // inputs change in the low phase
      #1;
      en = $urandom_range(1, 0);
      test_en = $urandom_range(4, 0) == 0;
      open = en | test_en;
      if (open) expected_edges++;
      @(posedge clk);
      #1;

      // group 1: the gated clock follows the enable of the low phase
      check(gclk === (open ^ spoil(1)), $sformatf("cycle %0d: gclk %b in the high phase, en %b test_en %b", n, gclk, en, test_en));

      // group 2: changes during the high phase don't reach the gated clock
      en = ~en;
      test_en = 1'b0;
      #2;
      check(gclk === (open ^ spoil(2)), $sformatf("cycle %0d: gclk %b after en changed in the high phase", n, gclk));
      @(negedge clk);
      #1;
      check(gclk === 1'b0, $sformatf("cycle %0d: gclk %b in the low phase", n, gclk));
    end

    // group 3: one gated edge for every open cycle
    check(gated_edges == expected_edges + spoil(3), $sformatf("%0d gated edges, expected %0d", gated_edges, expected_edges));

    if (errors != 0) $fatal(1, "tb_clock_gate: %0d of %0d checks failed", errors, checks);
    $display("PASS tb_clock_gate: %0d checks", checks);
    $finish;
  end

endmodule
