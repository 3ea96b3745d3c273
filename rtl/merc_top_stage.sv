// Return staging of one slice: a band register for the incoming rsp_ beat and a staging
// register that assembles the line. Beat 0 waits in the low half. Beat 1 either leaves at once
// with it through the bypass or joins it in the high half, and the whole line then waits for
// the buffer's write port. rsp_ready is registered and high only when three beats fit.
module merc_top_stage
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // slice return port
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic rsp_last,
  input  logic [HALF_W-1:0] rsp_data,
  input  logic [RRB_INDEX_W-1:0] rsp_index,
  input  logic [TAG_W-1:0] rsp_tag,
  input  logic rsp_poison,

  // assembled line
  output logic bypass_request,
  input  logic bypass_grant,
  output logic write_request,
  input  logic write_grant,
  output logic [LINE_W-1:0] bypass_line,
  output logic [LINE_W-1:0] staged_line,
  output logic [RRB_INDEX_W-1:0] line_index,
  output logic [TAG_W-1:0] line_tag,
  output logic line_poison
);

  // band register
  logic band_valid;
  logic band_last;
  logic [HALF_W-1:0] band_data;
  logic [RRB_INDEX_W-1:0] band_index;
  logic [TAG_W-1:0] band_tag;
  logic band_poison;
  logic band_load;
  logic band_clk;

  // staging register
  logic low_valid;
  logic high_valid;
  logic [HALF_W-1:0] low_data;
  logic [HALF_W-1:0] high_data;
  logic low_load;
  logic high_load;
  logic low_clk;
  logic high_clk;

  logic line_leaves;
  logic band_leaves;
  logic band_valid_next;
  logic low_valid_next;
  logic high_valid_next;
  logic [1:0] beats_next;

  assign band_load = rsp_valid & rsp_ready;

  // beat 1 in the band with beat 0 staged
  assign bypass_request = band_valid & band_last & low_valid & ~high_valid;
  assign write_request = high_valid;
  assign line_leaves = high_valid & write_grant;

  // moves out of the band register
  assign low_load = band_valid & ~band_last & (~low_valid | line_leaves);
  assign high_load = bypass_request & ~bypass_grant;
  assign band_leaves = low_load | bypass_request;

  always_comb begin
    band_valid_next = band_load | (band_valid & ~band_leaves);
    low_valid_next = low_valid;
    high_valid_next = high_valid;
    if (line_leaves || (bypass_request && bypass_grant)) begin
      low_valid_next = 1'b0;
      high_valid_next = 1'b0;
    end
    if (low_load) begin
      low_valid_next = 1'b1;
    end
    if (high_load) begin
      high_valid_next = 1'b1;
    end
    beats_next = 2'(band_valid_next) + 2'(low_valid_next) + 2'(high_valid_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      band_valid <= band_valid_next;
      low_valid <= low_valid_next;
      high_valid <= high_valid_next;
      rsp_ready <= (beats_next != 2'd3);
    end
  end

  // data registers
  merc_clock_gate u_band_gate (
    .clk(clk),
    .en(band_load),
    .test_en(scan_en),
    .gclk(band_clk)
  );

  merc_clock_gate u_low_gate (
    .clk(clk),
    .en(low_load),
    .test_en(scan_en),
    .gclk(low_clk)
  );

  merc_clock_gate u_high_gate (
    .clk(clk),
    .en(high_load),
    .test_en(scan_en),
    .gclk(high_clk)
  );

  always_ff @(posedge band_clk) begin
    band_last <= rsp_last;
    band_data <= rsp_data;
    band_index <= rsp_index;
    band_tag <= rsp_tag;
    band_poison <= rsp_poison;
  end

  // line index, tag and poison are taken with beat 0 and are the same on beat 1
  always_ff @(posedge low_clk) begin
    low_data <= band_data;
    line_index <= band_index;
    line_tag <= band_tag;
    line_poison <= band_poison;
  end

  always_ff @(posedge high_clk) begin
    high_data <= band_data;
  end

  assign bypass_line = {band_data, low_data};
  assign staged_line = {high_data, low_data};

endmodule
