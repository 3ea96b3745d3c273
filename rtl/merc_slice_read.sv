// Read return: one issue register, the data macros' read port, and the two rsp_ beats of a line.
// Both halves of a line are read in one cycle. Beat 0 goes out straight from the macros' read data and beat 1
// from a hold register loaded when beat 0 is taken, so the read port is free again from the next cycle on.
// A line whose beat 0 is not taken at once is parked in a line register, so that back-pressure on rsp_
// never holds the read port. The port is shared with write-back snapshots, which win when they lost the
// previous contest.
module merc_slice_read
  import merc_pkg::*;
#(
  parameter int RD_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // issue from the entries
  input  logic issue_valid,
  input  logic [RD_W-1:0] issue_entry,
  input  logic [BUFFER_INDEX_W-1:0] issue_line,
  input  logic [TAG_W-1:0] issue_tag,
  input  logic [RRB_INDEX_W-1:0] issue_index,
  output logic issue_ready,
  output logic done,
  output logic [RD_W-1:0] done_entry,

  // write-back snapshot
  input  logic writeback_want,
  input  logic [BUFFER_INDEX_W-1:0] writeback_line,
  output logic snapshot,

  // data macros' read port
  output logic data_re,
  output logic [BUFFER_INDEX_W-1:0] data_raddr,
  input  logic [LINE_W-1:0] data_rdata,
  input  logic poison_value,

  // read return
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic rsp_last,
  output logic [HALF_W-1:0] rsp_data,
  output logic [RRB_INDEX_W-1:0] rsp_index,
  output logic [TAG_W-1:0] rsp_tag,
  output logic rsp_poison,
  output logic busy,
  output logic quiet
);

  logic issue_held;
  logic [RD_W-1:0] issue_held_entry;
  logic [BUFFER_INDEX_W-1:0] issue_held_line;
  logic [TAG_W-1:0] issue_held_tag;
  logic [RRB_INDEX_W-1:0] issue_held_index;

  logic first_valid;
  logic [RD_W-1:0] first_entry;
  logic [TAG_W-1:0] first_tag;
  logic [RRB_INDEX_W-1:0] first_index;
  logic first_poison;

  logic second_valid;
  logic [RD_W-1:0] second_entry;
  logic [TAG_W-1:0] second_tag;
  logic [RRB_INDEX_W-1:0] second_index;
  logic second_poison;
  logic [HALF_W-1:0] second_data;
  logic second_gclk;

  logic park_valid;
  logic park_load;
  logic [HALF_W-1:0] park_low;
  logic [HALF_W-1:0] park_high;
  logic park_gclk;

  logic writeback_first;
  logic read_go;
  logic first_taken;
  logic second_taken;

  // Read port: busy only in the cycle beat 0 is on the macros' read data. A new read waits while a line is
  // parked, because the parked line still holds the beat-0 tag, index and poison.
  assign read_go = issue_held && !first_valid && !park_valid && !(writeback_want && writeback_first);
  assign snapshot = writeback_want && !first_valid && !read_go;
  assign data_re = read_go || snapshot;
  assign data_raddr = read_go ? issue_held_line : writeback_line;
  assign issue_ready = !issue_held || read_go;

  always_ff @(posedge clk) begin
    if (issue_ready) begin
      issue_held_entry <= issue_entry;
      issue_held_line <= issue_line;
      issue_held_tag <= issue_tag;
      issue_held_index <= issue_index;
    end
    if (!rst_n) begin
      issue_held <= 1'b0;
      writeback_first <= 1'b0;
    end else begin
      if (issue_ready) begin
        issue_held <= issue_valid;
      end
      if (snapshot) begin
        writeback_first <= 1'b0;
      end else if (writeback_want && read_go) begin
        writeback_first <= 1'b1;
      end
    end
  end

  // beats
  assign first_taken = (first_valid || park_valid) && !second_valid && rsp_ready;
  assign park_load = first_valid && !first_taken;
  assign second_taken = second_valid && rsp_ready;

  always_ff @(posedge clk) begin
    if (read_go) begin
      first_entry <= issue_held_entry;
      first_tag <= issue_held_tag;
      first_index <= issue_held_index;
      first_poison <= poison_value;
    end
    if (!rst_n) begin
      first_valid <= 1'b0;
      park_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= read_go;
      park_valid <= park_load || (park_valid && !first_taken);
      second_valid <= first_taken || (second_valid && !second_taken);
    end
  end

  merc_clock_gate u_second_gate (
    .clk(clk),
    .en(first_taken),
    .test_en(scan_en),
    .gclk(second_gclk)
  );

  always_ff @(posedge second_gclk) begin
    second_entry <= first_entry;
    second_tag <= first_tag;
    second_index <= first_index;
    second_poison <= first_poison;
    second_data <= park_valid ? park_high : data_rdata[LINE_W-1:HALF_W];
  end

  // parked line
  merc_clock_gate u_park_gate (
    .clk(clk),
    .en(park_load),
    .test_en(scan_en),
    .gclk(park_gclk)
  );

  always_ff @(posedge park_gclk) begin
    park_low <= data_rdata[HALF_W-1:0];
    park_high <= data_rdata[LINE_W-1:HALF_W];
  end

  assign rsp_valid = first_valid || park_valid || second_valid;
  assign rsp_last = second_valid;
  always_comb begin
    if (second_valid) begin
      rsp_data = second_data;
    end else if (park_valid) begin
      rsp_data = park_low;
    end else begin
      rsp_data = data_rdata[HALF_W-1:0];
    end
  end

  assign rsp_tag = second_valid ? second_tag : first_tag;
  assign rsp_index = second_valid ? second_index : first_index;
  assign rsp_poison = second_valid ? second_poison : first_poison;

  assign done = second_taken;
  assign done_entry = second_entry;
  assign busy = issue_held || first_valid || park_valid || second_valid;
  assign quiet = !busy && !writeback_first;

endmodule
