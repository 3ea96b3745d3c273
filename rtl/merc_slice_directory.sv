// Merge-buffer directory: line address lookup, per-line state, allocation and the channel work picks.
// Each buffer line holds one line address, found by a fully associative lookup that both lanes begin at
// the port and finish in their compare cycle. A lane that misses takes a line that has never been used, or
// else evicts a clean line that no entry refers to and that has no fill or write-back in flight. The next line that needs a
// fill and the next line that needs a write-back, each searched round from the line picked last, are held in two pick
// registers for the channel side.
module merc_slice_directory
  import merc_pkg::*;
#(
  parameter int TOTAL_ENTRIES = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // addresses at the ports, one cycle before the compare
  input  logic [LINE_ADDR_W-1:0] req_addr,
  input  logic [LINE_ADDR_W-1:0] wrq_addr,

  // lookup in the compare cycle
  input  logic rd_valid,
  input  logic rd_allocate,
  input  logic [LINE_ADDR_W-1:0] rd_addr,
  input  logic wr_valid,
  input  logic [LINE_ADDR_W-1:0] wr_addr,
  output logic same_addr,
  output logic rd_present,
  output logic [BUFFER_INDEX_W-1:0] rd_line,
  output logic [BUFFER_LINES-1:0] rd_lines,
  output logic [BUFFER_INDEX_W-1:0] wr_line,
  output logic [BUFFER_LINES-1:0] wr_lines,
  output logic rd_whole,
  output logic rd_dirty,
  output logic rd_writeback,

  // lines held by entries
  input  logic [BUFFER_LINES-1:0] referenced,
  input  logic [BUFFER_LINES-1:0] read_wait,

  // byte-valid word written
  input  logic valid_write,
  input  logic [BUFFER_INDEX_W-1:0] valid_write_line,
  input  logic valid_write_whole,

  // merge
  input  logic merge_valid,
  input  logic [BUFFER_INDEX_W-1:0] merge_line,
  input  logic merge_full,
  input  logic merge_any,
  input  logic merge_poison,

  // fill finished
  input  logic fill_done,
  input  logic [BUFFER_INDEX_W-1:0] fill_done_line,
  input  logic fill_done_poison,

  // write-back snapshot and completion
  input  logic snapshot,
  input  logic [BUFFER_INDEX_W-1:0] snapshot_line,
  input  logic writeback_done,
  input  logic [BUFFER_INDEX_W-1:0] writeback_done_line,

  // work for the channel side
  output logic fill_pick_valid,
  output logic [BUFFER_INDEX_W-1:0] fill_pick_line,
  input  logic fill_pick_take,
  output logic writeback_pick_valid,
  output logic [BUFFER_INDEX_W-1:0] writeback_pick_line,

  // state reads
  input  logic [BUFFER_INDEX_W-1:0] fresh_line,
  output logic fresh_value,
  input  logic [BUFFER_INDEX_W-1:0] poison_line,
  output logic poison_value,
  input  logic [BUFFER_INDEX_W-1:0] address_line,
  output logic [LINE_ADDR_W-1:0] address_value,

  output logic retire_allowed,
  output logic busy
);

  localparam int LINES = BUFFER_LINES;
  localparam int IW = BUFFER_INDEX_W;
  localparam int COUNT_W = IW + 1;

  // the port cycle compares the address in four parts and registers each part's result
  localparam int PARTS = 4;
  localparam int PART = LINE_ADDR_W / PARTS;

  // Retirement is held while more than this many lines are busy with no entry on them, so that a
  // request arriving on each lane always finds a line. The count is two cycles old when it is used, and
  // each lane may retire one entry a cycle meanwhile, hence the margin of six.
  localparam int UNREFERENCED_LIMIT = LINES - TOTAL_ENTRIES - 6;
  localparam int QUARTERS = 4;
  localparam int QUARTER = LINES / QUARTERS;
  localparam int QUARTER_W = $clog2(QUARTER) + 1;

  function automatic logic [LINES-1:0] lowest(logic [LINES-1:0] vector);
    return vector & (~vector + LINES'(1));
  endfunction

  // lowest set bit above the last pick, else the lowest set bit
  function automatic logic [LINES-1:0] after(logic [LINES-1:0] vector, logic [IW-1:0] last);
    logic [LINES-1:0] above;
    logic [LINES-1:0] upper;
    for (int l = 0; l < LINES; l++) begin
      above[l] = IW'(l) > last;
    end
    upper = vector & above;
    return |upper ? lowest(upper) : lowest(vector);
  endfunction

  function automatic logic [LINES-1:0] reverse(logic [LINES-1:0] vector);
    logic [LINES-1:0] result;
    for (int l = 0; l < LINES; l++) begin
      result[l] = vector[LINES-1-l];
    end
    return result;
  endfunction

  function automatic logic [IW-1:0] encode(logic [LINES-1:0] onehot);
    logic [IW-1:0] result;
    result = '0;
    for (int l = 0; l < LINES; l++) begin
      if (onehot[l]) begin
        result = result | IW'(l);
      end
    end
    return result;
  endfunction

  function automatic logic [LINES-1:0] decode(logic valid, logic [IW-1:0] line);
    logic [LINES-1:0] result;
    result = '0;
    result[line] = valid;
    return result;
  endfunction

  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] fresh;
  logic [LINES-1:0] whole;
  logic [LINES-1:0] dirty;
  logic [LINES-1:0] poison;
  logic [LINES-1:0] fill_busy;
  logic [LINES-1:0] writeback_busy;
  logic [LINE_ADDR_W-1:0] line_addr [LINES];

  logic [PARTS-1:0] rd_early [LINES];
  logic [PARTS-1:0] wr_early [LINES];
  logic [PARTS-1:0] rd_equals_last_rd;
  logic [PARTS-1:0] rd_equals_last_wr;
  logic [PARTS-1:0] wr_equals_last_rd;
  logic [PARTS-1:0] wr_equals_last_wr;
  logic [PARTS-1:0] same_parts;
  logic [LINES-1:0] alloc_last;
  logic [LINES-1:0] write_alloc_last;
  logic [LINES-1:0] rd_equal;
  logic [LINES-1:0] wr_equal;
  logic [LINES-1:0] rd_match;
  logic [LINES-1:0] wr_match;
  logic rd_hit;
  logic wr_hit;
  logic [LINES-1:0] never_used;
  logic [LINES-1:0] held;
  logic [LINES-1:0] evictable;
  logic [LINES-1:0] write_free_pick;
  logic [LINES-1:0] read_free_pick;
  logic [LINES-1:0] write_evict_pick;
  logic [LINES-1:0] read_evict_pick;
  logic free_any;
  logic free_two;
  logic write_allocate;
  logic read_allocate;
  logic read_shares;
  logic [LINES-1:0] write_alloc;
  logic [LINES-1:0] read_alloc;
  logic [LINES-1:0] alloc;
  logic [LINES-1:0] rd_onehot;
  logic [LINES-1:0] wr_onehot;

  logic [LINES-1:0] valid_write_onehot;
  logic [LINES-1:0] merge_onehot;
  logic [LINES-1:0] fill_done_onehot;
  logic [LINES-1:0] snapshot_onehot;
  logic [LINES-1:0] writeback_done_onehot;
  logic [LINES-1:0] fill_pick_onehot;
  logic [LINES-1:0] fill_next;
  logic [LINES-1:0] writeback_next;
  logic [LINES-1:0] whole_kept;
  logic [LINES-1:0] dirty_kept;
  logic [LINES-1:0] writeback_kept;
  logic [LINES-1:0] whole_next;
  logic [LINES-1:0] dirty_next;
  logic [LINES-1:0] poison_next;
  logic [LINES-1:0] fill_busy_next;
  logic [LINES-1:0] writeback_busy_next;
  logic [LINES-1:0] poison_base;

  logic [LINES-1:0] fill_needed;
  logic [LINES-1:0] writeback_needed;
  logic [LINES-1:0] unreferenced_busy;
  logic [QUARTER_W-1:0] quarter_count [QUARTERS];
  logic [QUARTER_W-1:0] quarter_count_q [QUARTERS];
  logic [COUNT_W-1:0] unreferenced_count;

  // The address compares are made in the port cycle, against the line addresses as they stand then, and
  // registered. A line allocated in that same cycle takes the address of a lane's compare stage, so the
  // port addresses are also compared with both of those, and the compare cycle picks the result by the
  // allocation that was made.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      for (int p = 0; p < PARTS; p++) begin
        rd_early[l][p] <= line_addr[l][PART * p +: PART] == req_addr[PART * p +: PART];
        wr_early[l][p] <= line_addr[l][PART * p +: PART] == wrq_addr[PART * p +: PART];
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      rd_equals_last_rd[p] <= req_addr[PART * p +: PART] == rd_addr[PART * p +: PART];
      rd_equals_last_wr[p] <= req_addr[PART * p +: PART] == wr_addr[PART * p +: PART];
      wr_equals_last_rd[p] <= wrq_addr[PART * p +: PART] == rd_addr[PART * p +: PART];
      wr_equals_last_wr[p] <= wrq_addr[PART * p +: PART] == wr_addr[PART * p +: PART];
      same_parts[p] <= req_addr[PART * p +: PART] == wrq_addr[PART * p +: PART];
    end
    alloc_last <= alloc;
    write_alloc_last <= write_alloc;
  end

  // lookup
  for (genvar l = 0; l < LINES; l++) begin : g_lookup
    always_comb begin
      if (alloc_last[l]) begin
        rd_equal[l] = &(write_alloc_last[l] ? rd_equals_last_wr : rd_equals_last_rd);
        wr_equal[l] = &(write_alloc_last[l] ? wr_equals_last_wr : wr_equals_last_rd);
      end else begin
        rd_equal[l] = &rd_early[l];
        wr_equal[l] = &wr_early[l];
      end
    end

    assign rd_match[l] = rd_valid && line_valid[l] && rd_equal[l];
    assign wr_match[l] = wr_valid && line_valid[l] && wr_equal[l];
  end

  assign rd_hit = |rd_match;
  assign wr_hit = |wr_match;
  assign same_addr = &same_parts;

  // Lines held by entries, registered for the eviction pick: the entries of the last cycle and the lines
  // that its two requests took. An entry retired in the last cycle still counts for one more cycle, which
  // is safe because its credit can't have come back as a request in this cycle yet.
  always_ff @(posedge clk) begin
    held <= referenced | rd_onehot | wr_onehot;
  end

  // allocation: never-used lines first, then clean lines that nothing holds or hits this cycle
  assign never_used = ~line_valid;
  assign evictable = line_valid & ~dirty & ~fill_busy & ~writeback_busy & ~held & ~rd_match & ~wr_match;
  assign write_free_pick = lowest(never_used);
  assign read_free_pick = reverse(lowest(reverse(never_used)));
  assign write_evict_pick = lowest(evictable);
  assign read_evict_pick = reverse(lowest(reverse(evictable)));
  assign free_any = |never_used;
  assign free_two = free_any && write_free_pick != read_free_pick;

  assign write_allocate = wr_valid && !wr_hit;
  assign read_shares = rd_valid && wr_valid && same_addr && !rd_hit;
  assign read_allocate = rd_valid && rd_allocate && !rd_hit && !read_shares;

  assign write_alloc = write_allocate ? (free_any ? write_free_pick : write_evict_pick) : '0;
  assign read_alloc = read_allocate ? ((free_two || (free_any && !write_allocate)) ? read_free_pick : read_evict_pick) : '0;
  assign alloc = write_alloc | read_alloc;

  assign wr_onehot = wr_hit ? wr_match : write_alloc;
  assign rd_onehot = rd_hit ? rd_match : (read_shares ? write_alloc : read_alloc);
  assign wr_line = encode(wr_onehot);
  // The entries compare their lines with the hits only. A line taken by allocation is never the line of
  // an entry, since lines held by entries are not evictable, so the allocation stays out of the compare.
  assign wr_lines = wr_match;
  assign rd_lines = rd_match;
  assign rd_line = encode(rd_onehot);
  // a lane that misses always finds a line (see the retirement limit), so presence needs no allocation result
  assign rd_present = rd_valid && (rd_hit || read_shares || rd_allocate);

  // line addresses
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic line_gclk;

    merc_clock_gate u_gate (
      .clk(clk),
      .en(alloc[l]),
      .test_en(scan_en),
      .gclk(line_gclk)
    );

    logic [LINE_ADDR_W-1:0] address;

    always_ff @(posedge line_gclk) begin
      address <= write_alloc[l] ? wr_addr : rd_addr;
    end

    assign line_addr[l] = address;
  end

  // events
  assign valid_write_onehot = decode(valid_write, valid_write_line);
  assign merge_onehot = decode(merge_valid, merge_line);
  assign fill_done_onehot = decode(fill_done, fill_done_line);
  assign snapshot_onehot = decode(snapshot, snapshot_line);
  assign writeback_done_onehot = decode(writeback_done, writeback_done_line);
  assign fill_pick_onehot = fill_pick_valid ? '0 : fill_next;

  // next line state; a fill's poison is applied before a merge of the same cycle
  assign whole_kept = whole | (valid_write_whole ? valid_write_onehot : '0);
  assign dirty_kept = (merge_any ? merge_onehot : '0) | (dirty & ~snapshot_onehot);
  assign writeback_kept = (writeback_busy & ~writeback_done_onehot) | snapshot_onehot;
  assign whole_next = ~alloc & whole_kept;
  assign dirty_next = ~alloc & dirty_kept;
  assign poison_base = poison | (fill_done_poison ? fill_done_onehot : '0);
  assign fill_busy_next = ~alloc & ((fill_busy & ~fill_done_onehot) | fill_pick_onehot);
  assign writeback_busy_next = ~alloc & writeback_kept;

  for (genvar l = 0; l < LINES; l++) begin : g_poison
    always_comb begin
      if (alloc[l]) begin
        poison_next[l] = 1'b0;
      end else if (merge_onehot[l] && merge_full) begin
        poison_next[l] = merge_poison;
      end else if (merge_onehot[l] && merge_any) begin
        poison_next[l] = poison_base[l] | merge_poison;
      end else begin
        poison_next[l] = poison_base[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    whole <= whole_next;
    dirty <= dirty_next;
    poison <= poison_next;
    fill_busy <= fill_busy_next;
    writeback_busy <= writeback_busy_next;
    fresh <= alloc | (fresh & ~valid_write_onehot);
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= line_valid | alloc;
    end
  end

  // state as the read-lane entry will find it from the next cycle on
  // A newly allocated line starts with all three clear, so only a hit can set them
  assign rd_whole = |(rd_match & whole_kept);
  assign rd_dirty = |(rd_match & dirty_kept);
  assign rd_writeback = |(rd_match & writeback_kept);

  // channel work
  // A line that host writes have made whole is written back while its fill is still in flight. The fill
  // then lands under an empty not-valid mask and its verdict can't poison the line. A line made whole by
  // the landing itself is picked one cycle after it, so its snapshot comes after the verdict.
  assign fill_needed = line_valid & ~whole & ~fill_busy & (dirty | read_wait);
  assign writeback_needed = line_valid & dirty & whole & ~writeback_busy;

  // Each pick register keeps the line picked last, and the next search starts above that line, so a
  // steady stream of new lines can't hold back a line of higher index.
  assign fill_next = after(fill_needed, fill_pick_line);
  assign writeback_next = after(writeback_needed, writeback_pick_line);

  always_ff @(posedge clk) begin
    if (!fill_pick_valid) begin
      fill_pick_line <= encode(fill_next);
    end
    if (!writeback_pick_valid) begin
      writeback_pick_line <= encode(writeback_next);
    end
    if (!rst_n) begin
      fill_pick_valid <= 1'b0;
      writeback_pick_valid <= 1'b0;
    end else begin
      fill_pick_valid <= fill_pick_valid ? !fill_pick_take : |fill_needed;
      writeback_pick_valid <= writeback_pick_valid ? !snapshot : |writeback_needed;
    end
  end

  // busy lines that no entry holds
  assign unreferenced_busy = line_valid & (dirty | fill_busy | writeback_busy) & ~referenced;

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_count[q] = '0;
      for (int l = 0; l < QUARTER; l++) begin
        quarter_count[q] = quarter_count[q] + QUARTER_W'(unreferenced_busy[QUARTER * q + l]);
      end
    end
    unreferenced_count = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      unreferenced_count = unreferenced_count + COUNT_W'(quarter_count_q[q]);
    end
  end

  always_ff @(posedge clk) begin
    quarter_count_q <= quarter_count;
    if (!rst_n) begin
      retire_allowed <= 1'b0;
      busy <= 1'b0;
    end else begin
      retire_allowed <= unreferenced_count <= COUNT_W'(UNREFERENCED_LIMIT);
      busy <= |(line_valid & (dirty | fill_busy | writeback_busy));
    end
  end

  // state reads
  assign fresh_value = fresh[fresh_line];
  assign poison_value = poison[poison_line];
  assign address_value = line_addr[address_line];

  // The checks start once the reset has been applied: before that the state is unknown, and in the engine
  // the reset input can be known and high before the first reset reaches the slice
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // rule: a fill verdict that poisons its line never meets a snapshot or a write-back of that line
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      fill_done && fill_done_poison |-> !writeback_busy[fill_done_line] &&
      !(snapshot && snapshot_line == fill_done_line));

  // rule: a line in use is never reallocated while its fill is in flight
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      (alloc & line_valid & fill_busy) == '0);

endmodule
