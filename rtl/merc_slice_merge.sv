// Byte-valid read-modify-write and the buffer's write port, shared by host merges and fill landings.
// A merge or a fill landing reads the line's byte-valid word in one cycle and writes the data and the new
// word in the next. A fill claims the read in the cycle its second beat is corrected, so it never meets a
// merge on the write port. The word written in a cycle is forwarded to a read of the same line in that cycle,
// because the macro returns the old word then.
module merc_slice_merge
  import merc_pkg::*;
#(
  parameter int WR_W = 3
) (
  input  logic clk,
  input  logic rst_n,

  // requests for the byte-valid read
  input  logic fill_read,
  input  logic [BUFFER_INDEX_W-1:0] fill_read_line,
  input  logic slow_valid,
  input  logic [WR_W-1:0] slow_slot,
  input  logic [BUFFER_INDEX_W-1:0] slow_line,
  input  logic fast_request,
  input  logic fast_valid,
  input  logic [WR_W-1:0] fast_slot,
  input  logic [BUFFER_INDEX_W-1:0] fast_line,
  output logic slow_go,
  output logic fast_go,

  // byte-valid macro
  output logic valid_re,
  output logic [BUFFER_INDEX_W-1:0] valid_raddr,
  input  logic [BE_W-1:0] valid_rdata,
  output logic valid_we,
  output logic [BUFFER_INDEX_W-1:0] valid_waddr,
  output logic [BE_W-1:0] valid_wdata,

  // line state
  output logic [BUFFER_INDEX_W-1:0] fresh_line,
  input  logic fresh_value,

  // write data
  output logic [WR_W-1:0] merge_slot,
  input  logic [LINE_W-1:0] merge_data,
  input  logic [BE_W-1:0] merge_be,
  input  logic merge_poison_in,
  input  logic [LINE_W-1:0] fill_data,

  // data macros
  output logic data_we,
  output logic [BUFFER_INDEX_W-1:0] data_waddr,
  output logic [LINE_W-1:0] data_wdata,
  output logic [BE_W-1:0] data_wbytes,

  // events
  output logic merge_valid,
  output logic [BUFFER_INDEX_W-1:0] merge_line,
  output logic merge_full,
  output logic merge_any,
  output logic merge_poison,
  output logic fill_landing,
  output logic fill_was_whole,
  output logic busy
);

  logic stage_valid;
  logic stage_fill;
  logic [BUFFER_INDEX_W-1:0] stage_line;
  logic [WR_W-1:0] stage_slot;
  logic forward_valid;
  logic [BUFFER_INDEX_W-1:0] forward_line;
  logic [BE_W-1:0] forward_word;
  logic [BE_W-1:0] old_word;
  logic [BE_W-1:0] new_word;

  // Read cycle: fill first, then a waiting write, then the write in its compare cycle. The macro is read for
  // every write in its compare cycle, because whether the write may merge at once is known too late for
  // the read enable.
  assign slow_go = !fill_read && slow_valid;
  assign fast_go = !fill_read && !slow_valid && fast_valid;
  assign valid_re = fill_read || slow_valid || fast_request;

  always_comb begin
    if (fill_read) begin
      valid_raddr = fill_read_line;
    end else if (slow_valid) begin
      valid_raddr = slow_line;
    end else begin
      valid_raddr = fast_line;
    end
  end

  always_ff @(posedge clk) begin
    stage_line <= valid_raddr;
    stage_slot <= slow_valid ? slow_slot : fast_slot;
    stage_fill <= fill_read;
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fill_read || slow_valid || fast_valid;
    end
  end

  // write cycle
  assign fresh_line = stage_line;
  assign merge_slot = stage_slot;

  always_comb begin
    if (forward_valid && forward_line == stage_line) begin
      old_word = forward_word;
    end else if (fresh_value) begin
      old_word = '0;
    end else begin
      old_word = valid_rdata;
    end
  end

  assign new_word = stage_fill ? {BE_W{1'b1}} : (old_word | merge_be);

  assign data_we = stage_valid;
  assign data_waddr = stage_line;
  assign data_wdata = stage_fill ? fill_data : merge_data;
  assign data_wbytes = stage_fill ? ~old_word : merge_be;
  assign valid_we = stage_valid;
  assign valid_waddr = stage_line;
  assign valid_wdata = new_word;

  always_ff @(posedge clk) begin
    forward_line <= stage_line;
    forward_word <= new_word;
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= stage_valid;
    end
  end

  // events
  assign merge_valid = stage_valid && !stage_fill;
  assign merge_line = stage_line;
  assign merge_full = &merge_be;
  assign merge_any = |merge_be;
  assign merge_poison = merge_poison_in;
  assign fill_landing = stage_valid && stage_fill;
  assign fill_was_whole = &old_word;
  assign busy = stage_valid;

endmodule
