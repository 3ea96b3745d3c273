// March C- controller for a group of macros tested in parallel through one shared BIST port.
// Each element walks the address range once; an element with a read and a write spends two
// cycles on an address, reading it in the first and writing it in the second, so a read never
// meets a write of the same word. Read data is compared with the expected all-zero or all-one
// word in the cycle it arrives and the result is registered into sticky per-macro fail bits.
module merc_bist_march #(
  parameter int MACROS = 9,
  parameter int ADDR_W = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic fail,
  output logic [MACROS-1:0] macro_fail,
  output logic bist_we,
  output logic bist_re,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [63:0] bist_wdata,
  input  logic [MACROS*64-1:0] rdata
);

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_W-1:0] LAST_ADDR = {ADDR_W{1'b1}};

  logic running;
  logic [2:0] element;
  logic write_phase;
  logic [ADDR_W-1:0] address;
  logic write_value;

  logic next_running;
  logic [2:0] next_element;
  logic next_write_phase;
  logic [ADDR_W-1:0] next_address;

  logic two_ops;
  logic descending;
  logic element_end;
  logic last_op;
  logic read_value;
  logic [2:0] following;

  logic compare_valid;
  logic expected;
  logic [1:0] drain;

  // current element
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_end = (descending ? (address == '0) : (address == LAST_ADDR)) & (write_phase | ~two_ops);
  assign last_op = running & (element == LAST_ELEMENT) & element_end;
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign following = element + 3'd1;

  // sequencer
  always_comb begin
    next_running = running;
    next_element = element;
    next_write_phase = write_phase;
    next_address = address;
    if (running) begin
      if (two_ops & ~write_phase) begin
        next_write_phase = 1'b1;
      end else if (element_end) begin
        next_write_phase = 1'b0;
        next_element = following;
        next_address = ((following == 3'd3) | (following == 3'd4)) ? LAST_ADDR : '0;
        next_running = ~last_op;
      end else begin
        next_write_phase = write_phase & ~two_ops;
        next_address = descending ? (address - 1'b1) : (address + 1'b1);
      end
    end else if (start & ~busy & ~done) begin
      next_running = 1'b1;
      next_element = 3'd0;
      next_write_phase = 1'b1;
      next_address = '0;
    end
  end

  always_ff @(posedge clk) begin
    element <= next_element;
    write_phase <= next_write_phase;
    address <= next_address;
    write_value <= next_element[0];
    if (!rst_n) begin
      running <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
    end else begin
      running <= next_running;
      bist_we <= next_running & next_write_phase;
      bist_re <= next_running & ~next_write_phase;
    end
  end

  assign bist_addr = address;
  assign bist_wdata = {64{write_value}};

  // compare, one cycle after the read
  always_ff @(posedge clk) begin
    expected <= read_value;
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_re;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_fail[m] <= 1'b0;
      end else if (compare_valid && (rdata[64*m +: 64] != {64{expected}})) begin
        macro_fail[m] <= 1'b1;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      drain <= 2'd0;
    end else begin
      fail <= |macro_fail;
      drain <= {drain[0], last_op};
      if (start & ~busy & ~done) begin
        busy <= 1'b1;
      end
      if (drain[1]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
