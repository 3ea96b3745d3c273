// Channel read path: every read beat is registered, its syndrome computed, corrected, and held until the
// line's second beat. The line then lands in its buffer line under the not-valid mask while its CRC is
// computed; a bad fill poisons the line one cycle later unless every byte had already been written.
module merc_slice_fill
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // channel read beats, taken once the flush handshake is over
  input  logic enable,
  input  logic ch_rd_valid,
  input  logic [BEAT_W-1:0] ch_rd_data,
  input  logic [BUFFER_INDEX_W-1:0] head_line,
  output logic pop,

  // configuration
  input  logic ecc_check,
  input  logic crc_check,

  // byte-valid read for the landing
  output logic fill_read,
  output logic [BUFFER_INDEX_W-1:0] fill_read_line,

  // landing, one cycle after the read
  input  logic landing,
  input  logic [BUFFER_INDEX_W-1:0] landing_line,
  input  logic was_whole,
  output logic [LINE_W-1:0] land_data,

  // fill finished
  output logic done,
  output logic [BUFFER_INDEX_W-1:0] done_line,
  output logic done_poison,

  // error events
  output logic event_ce,
  output logic event_ue,
  output logic event_crc,
  output logic event_poison,
  output logic busy
);

  localparam int PAYLOAD_W = HALF_W + META_W;

  logic take;
  logic next_beat;
  logic in_valid;
  logic in_beat;
  logic [BUFFER_INDEX_W-1:0] in_line;
  logic [BEAT_W-1:0] in_data;
  logic in_gclk;

  logic syn_valid;
  logic syn_beat;
  logic [BUFFER_INDEX_W-1:0] syn_line;
  logic [BEAT_W-1:0] syn_data;
  logic [8:0] syn_syndrome;
  logic syn_parity;
  logic [8:0] syndrome;
  logic parity;
  logic syn_gclk;

  logic [PAYLOAD_W-1:0] corrected;
  logic ce;
  logic ue;
  logic [PAYLOAD_W-1:0] hold0;
  logic [HALF_W+10:0] hold1;
  logic hold0_ue;
  logic line_ue;
  logic hold0_gclk;
  logic hold1_gclk;

  logic [31:0] crc;
  logic [31:0] stored_crc;
  logic [31:0] crc_difference;
  logic stored_poison;
  logic crc_bad;
  logic done_was_whole;

  // input register
  assign take = enable && ch_rd_valid;
  assign pop = take && next_beat;

  merc_clock_gate u_in_gate (
    .clk(clk),
    .en(take),
    .test_en(scan_en),
    .gclk(in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_data <= ch_rd_data;
    in_line <= head_line;
    in_beat <= next_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      next_beat <= 1'b0;
    end else begin
      in_valid <= take;
      next_beat <= next_beat ^ take;
    end
  end

  // syndrome
  merc_secded_syndrome u_syndrome (
    .beat(in_data),
    .syndrome(syndrome),
    .parity(parity)
  );

  merc_clock_gate u_syn_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(syn_gclk)
  );

  always_ff @(posedge syn_gclk) begin
    syn_data <= in_data;
    syn_line <= in_line;
    syn_beat <= in_beat;
    syn_syndrome <= syndrome;
    syn_parity <= parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= in_valid;
    end
  end

  // correction into the beat holds; the reserved meta bits of beat 1 are not kept
  merc_secded_correct u_correct (
    .beat(syn_data),
    .syndrome(syn_syndrome),
    .parity(syn_parity),
    .enable(ecc_check),
    .payload(corrected),
    .ce(ce),
    .ue(ue)
  );

  merc_clock_gate u_hold0_gate (
    .clk(clk),
    .en(syn_valid && !syn_beat),
    .test_en(scan_en),
    .gclk(hold0_gclk)
  );

  merc_clock_gate u_hold1_gate (
    .clk(clk),
    .en(syn_valid && syn_beat),
    .test_en(scan_en),
    .gclk(hold1_gclk)
  );

  always_ff @(posedge hold0_gclk) begin
    hold0 <= corrected;
    hold0_ue <= ue;
  end

  always_ff @(posedge hold1_gclk) begin
    hold1 <= corrected[HALF_W+10:0];
  end

  assign fill_read = syn_valid && syn_beat;
  assign fill_read_line = syn_line;

  always_ff @(posedge clk) begin
    if (fill_read) begin
      line_ue <= ue || hold0_ue;
    end
    if (!rst_n) begin
      event_ce <= 1'b0;
      event_ue <= 1'b0;
    end else begin
      event_ce <= syn_valid && ce;
      event_ue <= syn_valid && ue;
    end
  end

  // landing and CRC check; meta of beat 0 is m[21:0], of beat 1 m[43:22]
  assign land_data = {hold1[HALF_W-1:0], hold0[HALF_W-1:0]};
  assign stored_crc = {hold1[HALF_W +: 10], hold0[HALF_W +: META_W]};
  assign stored_poison = hold1[HALF_W + 10];

  merc_crc32c u_crc (
    .data(land_data),
    .crc(crc)
  );

  // The CRC tree fills the landing cycle, so only the difference is registered there and the compare is
  // finished in the verdict cycle. The CRC event therefore leaves one cycle after the poison event.
  always_ff @(posedge clk) begin
    if (landing) begin
      crc_difference <= crc ^ stored_crc;
      done_line <= landing_line;
      done_was_whole <= was_whole;
    end
    if (!rst_n) begin
      done <= 1'b0;
      event_crc <= 1'b0;
      event_poison <= 1'b0;
    end else begin
      done <= landing;
      event_crc <= done && crc_bad;
      event_poison <= landing && stored_poison;
    end
  end

  // verdict, in the cycle after the landing
  assign crc_bad = crc_check && crc_difference != '0;
  assign done_poison = (line_ue || crc_bad || event_poison) && !done_was_whole;

  assign busy = in_valid || syn_valid || next_beat || landing || done;

endmodule
