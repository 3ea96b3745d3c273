// Dunagiri-MERC slice: dependency matrix, merge buffer, checksums and one channel port
// Requests are registered at the input, compared with every entry and looked up in the buffer directory in
// the next cycle, where each takes an entry, a buffer line and its dependency row. Writes merge into the
// buffer once their row is clear and complete on cpl_; reads are returned from the buffer once their line
// is whole. Partial lines are filled from the channel and whole dirty lines are written back.
module merc_slice
  import merc_pkg::*;
#(
  parameter int ENTRIES = merc_pkg::ENTRIES,
  parameter int WR_ENTRIES = merc_pkg::WR_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,

  // read lane
  input  logic req_valid,
  input  logic [1:0] req_opcode,
  input  logic [LINE_ADDR_W-1:0] req_addr,
  input  logic [TAG_W-1:0] req_tag,
  input  logic [RRB_INDEX_W-1:0] req_index,

  // write lane
  input  logic wrq_valid,
  input  logic [LINE_ADDR_W-1:0] wrq_addr,
  input  logic [TAG_W-1:0] wrq_tag,
  input  logic [LINE_W-1:0] wrq_data,
  input  logic [BE_W-1:0] wrq_be,
  input  logic wrq_poison,

  // entry credits
  output logic crd_rd,
  output logic crd_wr,

  // read return, two beats a line
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic rsp_last,
  output logic [HALF_W-1:0] rsp_data,
  output logic [RRB_INDEX_W-1:0] rsp_index,
  output logic [TAG_W-1:0] rsp_tag,
  output logic rsp_poison,

  // write and flush completions
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [TAG_W-1:0] cpl_tag,
  output logic cpl_opcode,

  // snoops
  input  logic snp_birsp_valid,
  input  logic [SNOOP_ID_W-1:0] snp_birsp_id,
  output logic snp_done_valid,
  output logic [SNOOP_ID_W-1:0] snp_done_id,

  // configuration and error events
  input  logic csr_ecc_check,
  input  logic csr_crc_check,
  output logic [1:0] csr_evt_ce,
  output logic [1:0] csr_evt_ue,
  output logic csr_evt_crc,
  output logic csr_evt_poison,
  output logic idle,
  output logic flushed,

  // channel port
  output logic ch_cmd_valid,
  input  logic ch_cmd_ready,
  output logic ch_cmd_write,
  output logic [LINE_ADDR_W-1:0] ch_cmd_addr,
  output logic ch_wr_valid,
  input  logic ch_wr_ready,
  output logic [BEAT_W-1:0] ch_wr_data,
  input  logic ch_rd_valid,
  input  logic [BEAT_W-1:0] ch_rd_data,
  output logic ch_flush_req,
  input  logic ch_flush_ack,

  // scan and memory BIST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic bist_mode,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail,
  output logic [SLICE_MACROS-1:0] bist_macro_fail

);

  localparam int READ_ENTRIES = ENTRIES - WR_ENTRIES;
  localparam int RD_W = $clog2(READ_ENTRIES);
  localparam int WR_W = $clog2(WR_ENTRIES);
  localparam int IW = BUFFER_INDEX_W;

  // input stage
  logic rd_valid;
  logic [1:0] rd_opcode;
  logic [LINE_ADDR_W-1:0] rd_addr;
  logic [TAG_W-1:0] rd_tag;
  logic [RRB_INDEX_W-1:0] rd_index;
  logic wr_valid;
  logic [LINE_ADDR_W-1:0] wr_addr;
  logic [WR_W-1:0] wr_slot;
  logic [WR_W-1:0] wrq_slot;
  logic birsp_valid;
  logic [SNOOP_ID_W-1:0] birsp_id;

  // directory
  logic same_addr;
  logic rd_present;
  logic [IW-1:0] rd_line;
  logic [BUFFER_LINES-1:0] rd_lines;
  logic [IW-1:0] wr_line;
  logic [BUFFER_LINES-1:0] wr_lines;
  logic rd_whole;
  logic rd_dirty;
  logic rd_writeback;
  logic [BUFFER_LINES-1:0] referenced;
  logic [BUFFER_LINES-1:0] read_wait;
  logic fill_pick_valid;
  logic [IW-1:0] fill_pick_line;
  logic fill_pick_take;
  logic writeback_pick_valid;
  logic [IW-1:0] writeback_pick_line;
  logic fresh_value;
  logic poison_value;
  logic [IW-1:0] address_line;
  logic [LINE_ADDR_W-1:0] address_value;
  logic retire_allowed;
  logic directory_busy;

  // entries
  logic fast_valid;
  logic slow_valid;
  logic [WR_W-1:0] slow_slot;
  logic [IW-1:0] slow_line;
  logic fast_go;
  logic slow_go;
  logic issue_ready;
  logic issue_valid;
  logic [RD_W-1:0] issue_entry;
  logic [IW-1:0] issue_line;
  logic [TAG_W-1:0] issue_tag;
  logic [RRB_INDEX_W-1:0] issue_index;
  logic read_done;
  logic [RD_W-1:0] read_done_entry;
  logic [WR_ENTRIES-1:0][TAG_W-1:0] write_tags;
  logic entries_active;
  logic read_quiet;
  logic [WR_ENTRIES-1:0] rd_row_new;

  // store and merge
  logic [WR_W-1:0] merge_slot;
  logic [LINE_W-1:0] merge_data;
  logic [BE_W-1:0] merge_be;
  logic merge_poison_in;
  logic valid_re;
  logic [IW-1:0] valid_raddr;
  logic [BE_W-1:0] valid_rdata;
  logic valid_we;
  logic [IW-1:0] valid_waddr;
  logic [BE_W-1:0] valid_wdata;
  logic [IW-1:0] fresh_line;
  logic data_we;
  logic [IW-1:0] data_waddr;
  logic [LINE_W-1:0] data_wdata;
  logic [BE_W-1:0] data_wbytes;
  logic merge_valid;
  logic [IW-1:0] merge_line;
  logic merge_full;
  logic merge_any;
  logic merge_poison;
  logic fill_landing;
  logic fill_was_whole;
  logic merge_busy;

  // fill
  logic fill_read;
  logic [IW-1:0] fill_read_line;
  logic [LINE_W-1:0] land_data;
  logic fill_done;
  logic [IW-1:0] fill_done_line;
  logic fill_done_poison;
  logic event_ce;
  logic event_ue;
  logic event_crc;
  logic event_poison;
  logic fill_busy;
  logic [IW-1:0] head_line;
  logic pop;

  // read port, write-back and channel
  logic snapshot;
  logic data_re;
  logic [IW-1:0] data_raddr;
  logic [LINE_W-1:0] data_rdata;
  logic read_busy;
  logic read_port_quiet;
  logic can_snapshot;
  logic line_sent;
  logic writeback_busy;
  logic channel_open;
  logic writeback_room;
  logic writeback_done;
  logic [IW-1:0] writeback_done_line;
  logic channel_busy;
  logic bist_busy;

  // configuration
  logic ecc_check;
  logic crc_check;

  always_ff @(posedge clk) begin
    ecc_check <= csr_ecc_check;
    crc_check <= csr_crc_check;
  end

  // input registers
  merc_slice_input #(
    .SLOT_W(WR_W)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .req_index(req_index),
    .wrq_valid(wrq_valid),
    .wrq_addr(wrq_addr),
    .wrq_slot(wrq_slot),
    .snp_birsp_valid(snp_birsp_valid),
    .snp_birsp_id(snp_birsp_id),
    .rd_valid(rd_valid),
    .rd_opcode(rd_opcode),
    .rd_addr(rd_addr),
    .rd_tag(rd_tag),
    .rd_index(rd_index),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_slot(wr_slot),
    .birsp_valid(birsp_valid),
    .birsp_id(birsp_id)
  );

  merc_slice_store #(
    .SLOTS(WR_ENTRIES),
    .SLOT_W(WR_W)
  ) u_store (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(wrq_valid),
    .write_slot(wrq_slot),
    .write_tag(wrq_tag),
    .write_data(wrq_data),
    .write_be(wrq_be),
    .write_poison(wrq_poison),
    .merge_slot(merge_slot),
    .merge_data(merge_data),
    .merge_be(merge_be),
    .merge_poison(merge_poison_in),
    .tags(write_tags)
  );

  // buffer directory
  merc_slice_directory #(
    .TOTAL_ENTRIES(ENTRIES)
  ) u_directory (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_addr(req_addr),
    .wrq_addr(wrq_addr),
    .rd_valid(rd_valid),
    .rd_allocate(rd_opcode != LANE_FLUSH),
    .rd_addr(rd_addr),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .same_addr(same_addr),
    .rd_present(rd_present),
    .rd_line(rd_line),
    .rd_lines(rd_lines),
    .wr_line(wr_line),
    .wr_lines(wr_lines),
    .rd_whole(rd_whole),
    .rd_dirty(rd_dirty),
    .rd_writeback(rd_writeback),
    .referenced(referenced),
    .read_wait(read_wait),
    .valid_write(valid_we),
    .valid_write_line(valid_waddr),
    .valid_write_whole(&valid_wdata),
    .merge_valid(merge_valid),
    .merge_line(merge_line),
    .merge_full(merge_full),
    .merge_any(merge_any),
    .merge_poison(merge_poison),
    .fill_done(fill_done),
    .fill_done_line(fill_done_line),
    .fill_done_poison(fill_done_poison),
    .snapshot(snapshot),
    .snapshot_line(writeback_pick_line),
    .writeback_done(writeback_done),
    .writeback_done_line(writeback_done_line),
    .fill_pick_valid(fill_pick_valid),
    .fill_pick_line(fill_pick_line),
    .fill_pick_take(fill_pick_take),
    .writeback_pick_valid(writeback_pick_valid),
    .writeback_pick_line(writeback_pick_line),
    .fresh_line(fresh_line),
    .fresh_value(fresh_value),
    .poison_line(data_raddr),
    .poison_value(poison_value),
    .address_line(address_line),
    .address_value(address_value),
    .retire_allowed(retire_allowed),
    .busy(directory_busy)
  );

  // entries and matrix
  merc_slice_entries #(
    .READ_ENTRIES(READ_ENTRIES),
    .WRITE_ENTRIES(WR_ENTRIES),
    .RD_W(RD_W),
    .WR_W(WR_W)
  ) u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .wrq_valid(wrq_valid),
    .wrq_slot(wrq_slot),
    .rd_valid(rd_valid),
    .rd_opcode(rd_opcode),
    .rd_tag(rd_tag),
    .rd_index(rd_index),
    .rd_present(rd_present),
    .rd_line(rd_line),
    .rd_lines(rd_lines),
    .rd_whole(rd_whole),
    .rd_dirty(rd_dirty),
    .rd_writeback(rd_writeback),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_line(wr_line),
    .wr_lines(wr_lines),
    .same_addr(same_addr),
    .birsp_valid(birsp_valid),
    .birsp_id(birsp_id),
    .fast_valid(fast_valid),
    .slow_valid(slow_valid),
    .slow_slot(slow_slot),
    .slow_line(slow_line),
    .fast_go(fast_go),
    .slow_go(slow_go),
    .valid_write(valid_we),
    .valid_write_line(valid_waddr),
    .valid_write_whole(&valid_wdata),
    .merge_dirty(merge_valid && merge_any),
    .merge_line(merge_line),
    .snapshot(snapshot),
    .snapshot_line(writeback_pick_line),
    .writeback_done(writeback_done),
    .writeback_done_line(writeback_done_line),
    .issue_ready(issue_ready),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_line(issue_line),
    .issue_tag(issue_tag),
    .issue_index(issue_index),
    .read_done(read_done),
    .read_done_entry(read_done_entry),
    .write_tags(write_tags),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_tag(cpl_tag),
    .cpl_opcode(cpl_opcode),
    .retire_allowed(retire_allowed),
    .crd_rd(crd_rd),
    .crd_wr(crd_wr),
    .snp_done_valid(snp_done_valid),
    .snp_done_id(snp_done_id),
    .referenced(referenced),
    .read_wait(read_wait),
    .active(entries_active),
    .read_quiet(read_quiet),
    .rd_row_new(rd_row_new)
  );

  // byte-valid read-modify-write and the buffer write port
  merc_slice_merge #(
    .WR_W(WR_W)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .fill_read(fill_read),
    .fill_read_line(fill_read_line),
    .slow_valid(slow_valid),
    .slow_slot(slow_slot),
    .slow_line(slow_line),
    .fast_request(wr_valid),
    .fast_valid(fast_valid),
    .fast_slot(wr_slot),
    .fast_line(wr_line),
    .slow_go(slow_go),
    .fast_go(fast_go),
    .valid_re(valid_re),
    .valid_raddr(valid_raddr),
    .valid_rdata(valid_rdata),
    .valid_we(valid_we),
    .valid_waddr(valid_waddr),
    .valid_wdata(valid_wdata),
    .fresh_line(fresh_line),
    .fresh_value(fresh_value),
    .merge_slot(merge_slot),
    .merge_data(merge_data),
    .merge_be(merge_be),
    .merge_poison_in(merge_poison_in),
    .fill_data(land_data),
    .data_we(data_we),
    .data_waddr(data_waddr),
    .data_wdata(data_wdata),
    .data_wbytes(data_wbytes),
    .merge_valid(merge_valid),
    .merge_line(merge_line),
    .merge_full(merge_full),
    .merge_any(merge_any),
    .merge_poison(merge_poison),
    .fill_landing(fill_landing),
    .fill_was_whole(fill_was_whole),
    .busy(merge_busy)
  );

  // merge buffer macros and BIST
  merc_slice_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .data_we(data_we),
    .data_waddr(data_waddr),
    .data_wdata(data_wdata),
    .data_wbytes(data_wbytes),
    .data_re(data_re),
    .data_raddr(data_raddr),
    .data_rdata(data_rdata),
    .valid_we(valid_we),
    .valid_waddr(valid_waddr),
    .valid_wdata(valid_wdata),
    .valid_re(valid_re),
    .valid_raddr(valid_raddr),
    .valid_rdata(valid_rdata),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_macro_fail(bist_macro_fail)
  );

  // channel read beats
  merc_slice_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(channel_open),
    .ch_rd_valid(ch_rd_valid),
    .ch_rd_data(ch_rd_data),
    .head_line(head_line),
    .pop(pop),
    .ecc_check(ecc_check),
    .crc_check(crc_check),
    .fill_read(fill_read),
    .fill_read_line(fill_read_line),
    .landing(fill_landing),
    .landing_line(merge_line),
    .was_whole(fill_was_whole),
    .land_data(land_data),
    .done(fill_done),
    .done_line(fill_done_line),
    .done_poison(fill_done_poison),
    .event_ce(event_ce),
    .event_ue(event_ue),
    .event_crc(event_crc),
    .event_poison(event_poison),
    .busy(fill_busy)
  );

  // read return and the data read port
  merc_slice_read #(
    .RD_W(RD_W)
  ) u_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_line(issue_line),
    .issue_tag(issue_tag),
    .issue_index(issue_index),
    .issue_ready(issue_ready),
    .done(read_done),
    .done_entry(read_done_entry),
    .writeback_want(writeback_pick_valid && can_snapshot && writeback_room),
    .writeback_line(writeback_pick_line),
    .snapshot(snapshot),
    .data_re(data_re),
    .data_raddr(data_raddr),
    .data_rdata(data_rdata),
    .poison_value(poison_value),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_last(rsp_last),
    .rsp_data(rsp_data),
    .rsp_index(rsp_index),
    .rsp_tag(rsp_tag),
    .rsp_poison(rsp_poison),
    .busy(read_busy),
    .quiet(read_port_quiet)
  );

  // write-back beats
  merc_slice_writeback u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .snapshot(snapshot),
    .snapshot_poison(poison_value),
    .rdata(data_rdata),
    .can_snapshot(can_snapshot),
    .ch_wr_valid(ch_wr_valid),
    .ch_wr_ready(ch_wr_ready),
    .ch_wr_data(ch_wr_data),
    .line_sent(line_sent),
    .busy(writeback_busy)
  );

  // channel commands
  merc_slice_channel u_channel (
    .clk(clk),
    .rst_n(rst_n),
    .ch_cmd_valid(ch_cmd_valid),
    .ch_cmd_ready(ch_cmd_ready),
    .ch_cmd_write(ch_cmd_write),
    .ch_cmd_addr(ch_cmd_addr),
    .ch_flush_req(ch_flush_req),
    .ch_flush_ack(ch_flush_ack),
    .open(channel_open),
    .flushed(flushed),
    .fill_pick_valid(fill_pick_valid),
    .fill_pick_line(fill_pick_line),
    .fill_pick_take(fill_pick_take),
    .address_line(address_line),
    .address_value(address_value),
    .head_line(head_line),
    .pop(pop),
    .snapshot(snapshot),
    .snapshot_line(writeback_pick_line),
    .line_sent(line_sent),
    .writeback_room(writeback_room),
    .writeback_done(writeback_done),
    .writeback_done_line(writeback_done_line),
    .busy(channel_busy)
  );

  // idle: no entry, no dirty or in-flight line, channel quiet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(rd_valid || wr_valid || entries_active || directory_busy || merge_busy || fill_busy ||
          read_busy || writeback_busy || channel_busy || bist_busy);
    end
  end

  // error events, one beat or line a cycle
  assign csr_evt_ce = {1'b0, event_ce};
  assign csr_evt_ue = {1'b0, event_ue};
  assign csr_evt_crc = event_crc;
  assign csr_evt_poison = event_poison;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // The checks start once the reset has been applied: before that the state is unknown, and in the engine
  // the reset input can be known and high before the first reset reaches the slice
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // latency: a read that finds its line whole and nothing ahead of it returns beat 0 three cycles after
  // its compare cycle (four after req_valid), and beat 1 in the cycle after beat 0 is taken
  logic read_hit_start;

  assign read_hit_start = rd_valid && rd_opcode == LANE_READ && rd_row_new == '0 && rd_whole && read_quiet &&
      read_port_quiet && !bist_mode;

  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      $past(read_hit_start, 3) |-> rsp_valid && !rsp_last && rsp_tag == $past(rd_tag, 3));
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      $past(read_hit_start, 4) && $past(rsp_ready) |-> rsp_valid && rsp_last && rsp_tag == $past(rd_tag, 4));

endmodule
