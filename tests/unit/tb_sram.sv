// Register-file wrappers: functional, BIST, shift and test-bypass paths against a reference array
module tb_sram_port #(
  parameter int A = 6
) (
  input  logic clk,
  input  int break_group,
  output int errors,
  output int checks,
  output bit finished
);

  localparam int WORDS = 1 << A;

  logic test_mode = 0;
  logic scan_en = 0;
  logic we = 0;
  logic [A-1:0] waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic re = 0;
  logic [A-1:0] raddr = '0;
  logic [63:0] rdata;
  logic bist_sel = 0;
  logic bist_we = 0;
  logic bist_re = 0;
  logic [A-1:0] bist_addr = '0;
  logic [63:0] bist_wdata = '0;

  bit broken = 0;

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
      if (errors <= 10) $display("FAIL %m A=%0d: %s", A, what);
    end
  endtask

  if (A == 6) begin : g_small
    merc_sram_64x64 u_sram (.*);
  end else begin : g_large
    merc_sram_128x64 u_sram (.*);
  end

  logic [63:0] model [WORDS];
  logic [63:0] held;
  logic held_known;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // one clock edge with the inputs set now; returns once the outputs have settled
  task automatic step();
    logic write;
    logic read;
    logic [A-1:0] write_addr;
    logic [A-1:0] read_addr;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    write = (bist_sel ? bist_we : we) & ~scan_en;
    read = (bist_sel ? bist_re : re) & ~scan_en;
    write_addr = bist_sel ? bist_addr : waddr;
    read_addr = bist_sel ? bist_addr : raddr;
    write_data = bist_sel ? bist_wdata : wdata;
    write_mask = bist_sel ? '1 : wmask;
    @(posedge clk);
    if (read) begin
      held = model[read_addr];
      held_known = 1'b1;
    end
    if (write) model[write_addr] = (model[write_addr] & ~write_mask) | (write_data & write_mask);
    @(negedge clk);
    if (test_mode) begin
      check(rdata === (write_data ^ {63'd0, spoil(4)}), $sformatf("bypass: rdata %h expected %h", rdata, write_data));
    end else if (held_known) begin
      check(rdata === (held ^ {63'd0, spoil(bist_sel ? 2 : scan_en ? 3 : 1)}),
            $sformatf("%s read: rdata %h expected %h", bist_sel ? "BIST" : scan_en ? "shift" : "functional", rdata, held));
    end
  endtask

  task automatic randomize_inputs(int bist_percent, int shift_percent, int test_percent);
    we = $urandom_range(1, 0);
    waddr = A'($urandom);
    wdata = random_word();
    case ($urandom_range(3, 0))
      0: wmask = '1;
      1: wmask = '0;
      default: wmask = random_word();
    endcase
    re = $urandom_range(1, 0);
    raddr = ($urandom_range(3, 0) == 0) ? waddr : A'($urandom);
    bist_we = $urandom_range(1, 0);
    bist_re = $urandom_range(1, 0);
    bist_addr = A'($urandom);
    bist_wdata = random_word();
    bist_sel = $urandom_range(99, 0) < bist_percent;
    scan_en = $urandom_range(99, 0) < shift_percent;
    test_mode = ($urandom_range(99, 0) < test_percent) | (scan_en & $urandom_range(1, 0));
  endtask

  initial begin
    errors = 0;
    checks = 0;
    finished = 0;
    held_known = 0;
    @(negedge clk);

    // fill every word through the BIST port
    for (int n = 0; n < WORDS; n++) begin
      randomize_inputs(100, 0, 0);
      bist_we = 1'b1;
      bist_re = 1'b0;
      bist_addr = A'(n);
      step();
    end

    // read back every word through the functional port
    for (int n = 0; n < WORDS; n++) begin
      randomize_inputs(0, 0, 0);
      re = 1'b1;
      raddr = A'(n);
      step();
    end

    // a read of the word being written returns the old word
    for (int n = 0; n < 8; n++) begin
      randomize_inputs(0, 0, 0);
      we = 1'b1;
      re = 1'b1;
      wmask = '1;
      raddr = waddr;
      step();
    end

    // random traffic over every mode
    for (int n = 0; n < 3000; n++) begin
      randomize_inputs(25, 10, 10);
      step();
    end

    finished = 1;
  end

endmodule

module tb_sram;

  logic clk = 0;
  int break_group = 0;
  int small_errors;
  int small_checks;
  bit small_finished;
  int large_errors;
  int large_checks;
  bit large_finished;

  always #5 clk = ~clk;

  tb_sram_port #(.A(6)) u_small (
    .clk(clk),
    .break_group(break_group),
    .errors(small_errors),
    .checks(small_checks),
    .finished(small_finished)
  );

  tb_sram_port #(.A(7)) u_large (
    .clk(clk),
    .break_group(break_group),
    .errors(large_errors),
    .checks(large_checks),
    .finished(large_finished)
  );

  initial begin
    void'($value$plusargs("break=%d", break_group));
    wait (small_finished && large_finished);
    if (small_errors + large_errors != 0) begin
      $fatal(1, "tb_sram: %0d of %0d checks failed", small_errors + large_errors, small_checks + large_checks);
    end
    $display("PASS tb_sram: %0d checks", small_checks + large_checks);
    $finish;
  end

endmodule
