// Write-back path: the snapshot of a whole dirty line is read from the buffer, its CRC computed as it
// arrives, and both beats are encoded with the CRC and poison in their meta bits. The two encoded beats are
// sent on the channel write port in order from one output register; the next line moves in as the second
// beat is taken.
module merc_slice_writeback
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // snapshot read of the data macros, data one cycle later
  input  logic snapshot,
  input  logic snapshot_poison,
  input  logic [LINE_W-1:0] rdata,
  output logic can_snapshot,

  // channel write beats
  output logic ch_wr_valid,
  input  logic ch_wr_ready,
  output logic [BEAT_W-1:0] ch_wr_data,
  output logic line_sent,
  output logic busy
);

  localparam int PAYLOAD_W = HALF_W + META_W;

  logic pending;
  logic pending_poison;
  logic line_valid;
  logic [LINE_W-1:0] line_data;
  logic [31:0] line_crc;
  logic line_poison;
  logic [31:0] crc;
  logic line_gclk;

  logic [43:0] meta;
  logic [PAYLOAD_W-1:0] payload0;
  logic [PAYLOAD_W-1:0] payload1;
  logic [CHECK_W-1:0] check0;
  logic [CHECK_W-1:0] check1;

  logic out_valid;
  logic out_second;
  logic [BEAT_W-1:0] out_beat;
  logic [CHECK_W-1:0] hold_check1;
  logic [HALF_W+10:0] hold_payload1;
  logic out_gclk;
  logic hold_gclk;
  logic out_last_taken;
  logic out_first_taken;
  logic move;

  // snapshot data into the line register, CRC on the way
  merc_crc32c u_crc (
    .data(rdata),
    .crc(crc)
  );

  merc_clock_gate u_line_gate (
    .clk(clk),
    .en(pending),
    .test_en(scan_en),
    .gclk(line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    line_data <= rdata;
    line_crc <= crc;
    line_poison <= pending_poison;
  end

  assign can_snapshot = !pending && !line_valid;
  assign out_last_taken = out_valid && out_second && ch_wr_ready;
  assign move = line_valid && (!out_valid || out_last_taken);

  always_ff @(posedge clk) begin
    if (snapshot) begin
      pending_poison <= snapshot_poison;
    end
    if (!rst_n) begin
      pending <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      pending <= snapshot;
      line_valid <= pending || (line_valid && !move);
    end
  end

  // encode both beats; meta m = {reserved, poison, crc}, and the reserved bits are not registered
  assign meta = {11'd0, line_poison, line_crc};
  assign payload0 = {meta[21:0], line_data[HALF_W-1:0]};
  assign payload1 = {meta[43:22], line_data[LINE_W-1:HALF_W]};

  merc_secded_enc u_enc0 (
    .payload(payload0),
    .check(check0)
  );

  merc_secded_enc u_enc1 (
    .payload(payload1),
    .check(check1)
  );

  // The outgoing beat sits in one register that drives ch_wr_data directly: the encoded beat 0 moves in
  // with the line, and beat 1 moves in from its hold when beat 0 is taken
  assign out_first_taken = out_valid && !out_second && ch_wr_ready;

  merc_clock_gate u_hold_gate (
    .clk(clk),
    .en(move),
    .test_en(scan_en),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_check1 <= check1;
    hold_payload1 <= payload1[HALF_W+10:0];
  end

  merc_clock_gate u_out_gate (
    .clk(clk),
    .en(move || out_first_taken),
    .test_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (out_valid && !out_second) begin
      out_beat <= {hold_check1, 11'd0, hold_payload1};
    end else begin
      out_beat <= {check0, payload0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_second <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
      out_second <= 1'b0;
    end else if (out_valid && ch_wr_ready) begin
      out_valid <= !out_second;
      out_second <= !out_second;
    end
  end

  assign ch_wr_valid = out_valid;
  assign ch_wr_data = out_beat;
  assign line_sent = out_last_taken;
  assign busy = pending || line_valid || out_valid;

endmodule
