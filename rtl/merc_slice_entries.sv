// Entry tables of the slice: read-lane entries (reads, flushes, snoops) and write-lane entries.
// In its compare cycle a request takes the lowest free entry of its lane and its row in the matrix. A write
// merges once its row is clear and completes on cpl_; a read issues to the buffer once its row is clear and
// its line whole; a flush or a snoop with the flush flag follows the write-backs of its line to see one that
// holds every earlier write. Each lane retires at most one entry a cycle and returns a credit for it. Where
// several entries wait for the same step, the search starts above the entry that took it last.
module merc_slice_entries
  import merc_pkg::*;
#(
  parameter int READ_ENTRIES = 16,
  parameter int WRITE_ENTRIES = 8,
  parameter int RD_W = 4,
  parameter int WR_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // write slot reserved at the port
  input  logic wrq_valid,
  output logic [WR_W-1:0] wrq_slot,

  // requests in the compare cycle
  input  logic rd_valid,
  input  logic [1:0] rd_opcode,
  input  logic [TAG_W-1:0] rd_tag,
  input  logic [RRB_INDEX_W-1:0] rd_index,
  input  logic rd_present,
  input  logic [BUFFER_INDEX_W-1:0] rd_line,
  input  logic [BUFFER_LINES-1:0] rd_lines,
  input  logic rd_whole,
  input  logic rd_dirty,
  input  logic rd_writeback,
  input  logic wr_valid,
  input  logic [WR_W-1:0] wr_slot,
  input  logic [BUFFER_INDEX_W-1:0] wr_line,
  input  logic [BUFFER_LINES-1:0] wr_lines,
  input  logic same_addr,
  input  logic birsp_valid,
  input  logic [SNOOP_ID_W-1:0] birsp_id,

  // merges
  output logic fast_valid,
  output logic slow_valid,
  output logic [WR_W-1:0] slow_slot,
  output logic [BUFFER_INDEX_W-1:0] slow_line,
  input  logic fast_go,
  input  logic slow_go,

  // buffer events
  input  logic valid_write,
  input  logic [BUFFER_INDEX_W-1:0] valid_write_line,
  input  logic valid_write_whole,
  input  logic merge_dirty,
  input  logic [BUFFER_INDEX_W-1:0] merge_line,
  input  logic snapshot,
  input  logic [BUFFER_INDEX_W-1:0] snapshot_line,
  input  logic writeback_done,
  input  logic [BUFFER_INDEX_W-1:0] writeback_done_line,

  // read issue
  input  logic issue_ready,
  output logic issue_valid,
  output logic [RD_W-1:0] issue_entry,
  output logic [BUFFER_INDEX_W-1:0] issue_line,
  output logic [TAG_W-1:0] issue_tag,
  output logic [RRB_INDEX_W-1:0] issue_index,
  input  logic read_done,
  input  logic [RD_W-1:0] read_done_entry,

  // write tags held in the store
  input  logic [WRITE_ENTRIES-1:0][TAG_W-1:0] write_tags,

  // completions
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [TAG_W-1:0] cpl_tag,
  output logic cpl_opcode,

  // credits and snoops
  input  logic retire_allowed,
  output logic crd_rd,
  output logic crd_wr,
  output logic snp_done_valid,
  output logic [SNOOP_ID_W-1:0] snp_done_id,

  // lines held
  output logic [BUFFER_LINES-1:0] referenced,
  output logic [BUFFER_LINES-1:0] read_wait,
  output logic active,
  output logic read_quiet,
  output logic [WRITE_ENTRIES-1:0] rd_row_new
);

  localparam int IW = BUFFER_INDEX_W;
  localparam int CPL_N = READ_ENTRIES + WRITE_ENTRIES;
  localparam int CPL_W = $clog2(CPL_N);

  typedef enum logic [1:0] {
    R_ACTIVE,
    R_BUSY,
    R_DONE
  } read_stage_t;

  typedef enum logic [1:0] {
    P_NEED,
    P_SNAPSHOT,
    P_WRITEBACK,
    P_COMPLETE
  } phase_t;

  typedef enum logic [2:0] {
    W_WAIT,
    W_MERGE,
    W_CPL,
    W_BUSY,
    W_DONE
  } write_state_t;

  function automatic logic [READ_ENTRIES-1:0] lowest_rd(logic [READ_ENTRIES-1:0] vector);
    return vector & (~vector + READ_ENTRIES'(1));
  endfunction

  function automatic logic [WRITE_ENTRIES-1:0] lowest_wr(logic [WRITE_ENTRIES-1:0] vector);
    return vector & (~vector + WRITE_ENTRIES'(1));
  endfunction

  function automatic logic [CPL_N-1:0] lowest_cpl(logic [CPL_N-1:0] vector);
    return vector & (~vector + CPL_N'(1));
  endfunction

  // round-robin picks: the lowest set bit above the last pick, else the lowest set bit
  function automatic logic [READ_ENTRIES-1:0] next_rd(logic [READ_ENTRIES-1:0] vector, logic [RD_W-1:0] last);
    logic [READ_ENTRIES-1:0] upper;
    for (int k = 0; k < READ_ENTRIES; k++) begin
      upper[k] = vector[k] && RD_W'(k) > last;
    end
    return |upper ? lowest_rd(upper) : lowest_rd(vector);
  endfunction

  function automatic logic [WRITE_ENTRIES-1:0] next_wr(logic [WRITE_ENTRIES-1:0] vector, logic [WR_W-1:0] last);
    logic [WRITE_ENTRIES-1:0] upper;
    for (int j = 0; j < WRITE_ENTRIES; j++) begin
      upper[j] = vector[j] && WR_W'(j) > last;
    end
    return |upper ? lowest_wr(upper) : lowest_wr(vector);
  endfunction

  function automatic logic [CPL_N-1:0] next_cpl(logic [CPL_N-1:0] vector, logic [CPL_W-1:0] last);
    logic [CPL_N-1:0] upper;
    for (int c = 0; c < CPL_N; c++) begin
      upper[c] = vector[c] && CPL_W'(c) > last;
    end
    return |upper ? lowest_cpl(upper) : lowest_cpl(vector);
  endfunction

  function automatic logic [RD_W-1:0] encode_rd(logic [READ_ENTRIES-1:0] onehot);
    logic [RD_W-1:0] result;
    result = '0;
    for (int k = 0; k < READ_ENTRIES; k++) begin
      if (onehot[k]) begin
        result = result | RD_W'(k);
      end
    end
    return result;
  endfunction

  function automatic logic [WR_W-1:0] encode_wr(logic [WRITE_ENTRIES-1:0] onehot);
    logic [WR_W-1:0] result;
    result = '0;
    for (int j = 0; j < WRITE_ENTRIES; j++) begin
      if (onehot[j]) begin
        result = result | WR_W'(j);
      end
    end
    return result;
  endfunction

  function automatic logic [CPL_W-1:0] encode_cpl(logic [CPL_N-1:0] onehot);
    logic [CPL_W-1:0] result;
    result = '0;
    for (int c = 0; c < CPL_N; c++) begin
      if (onehot[c]) begin
        result = result | CPL_W'(c);
      end
    end
    return result;
  endfunction

  // read-lane entries
  logic [READ_ENTRIES-1:0] r_valid;
  logic [1:0] r_kind [READ_ENTRIES];
  logic [TAG_W-1:0] r_tag [READ_ENTRIES];
  logic [RRB_INDEX_W-1:0] r_index [READ_ENTRIES];
  logic [READ_ENTRIES-1:0] r_present;
  logic [IW-1:0] r_line [READ_ENTRIES];
  logic [READ_ENTRIES-1:0] r_whole;
  logic [READ_ENTRIES-1:0] r_dirty;
  logic [READ_ENTRIES-1:0] r_writeback;
  logic [READ_ENTRIES-1:0] r_birsp;
  read_stage_t r_stage [READ_ENTRIES];
  phase_t r_phase [READ_ENTRIES];

  // write-lane entries
  logic [WRITE_ENTRIES-1:0] slot_busy;
  logic [WRITE_ENTRIES-1:0] w_valid;
  logic [IW-1:0] w_line [WRITE_ENTRIES];
  write_state_t w_state [WRITE_ENTRIES];

  logic [READ_ENTRIES-1:0] rd_clear;
  logic [WRITE_ENTRIES-1:0] wr_clear;

  logic [READ_ENTRIES-1:0] rd_alloc;
  logic [RD_W-1:0] rd_slot;
  logic [WRITE_ENTRIES-1:0] wr_alloc;
  logic [WRITE_ENTRIES-1:0] w_merging;
  logic [WRITE_ENTRIES-1:0] w_open;
  logic [WRITE_ENTRIES-1:0] wr_row_new;
  logic [WRITE_ENTRIES-1:0] arriving;
  logic [READ_ENTRIES-1:0] gain;
  logic [READ_ENTRIES-1:0] r_snoop;
  logic [READ_ENTRIES-1:0] r_read;
  logic [READ_ENTRIES-1:0] r_flush;

  logic [READ_ENTRIES-1:0] r_retire_ready;
  logic [READ_ENTRIES-1:0] r_retire;
  logic [WRITE_ENTRIES-1:0] w_retire_ready;
  logic [WRITE_ENTRIES-1:0] w_retire;
  logic [WRITE_ENTRIES-1:0] slow_ready;
  logic [WRITE_ENTRIES-1:0] slow_onehot;
  logic [READ_ENTRIES-1:0] issue_ready_vector;
  logic [READ_ENTRIES-1:0] issue_onehot;
  logic [READ_ENTRIES-1:0] issue_take;
  logic [READ_ENTRIES-1:0] read_finish;

  logic [CPL_N-1:0] cpl_candidate;
  logic [CPL_N-1:0] cpl_next;
  logic [CPL_W-1:0] cpl_last;
  logic [RD_W-1:0] issue_last;
  logic [WR_W-1:0] slow_last;
  logic [RD_W-1:0] r_retire_last;
  logic [WR_W-1:0] w_retire_last;
  logic [CPL_N-1:0] cpl_pick;
  logic [CPL_N-1:0] cpl_held;
  logic cpl_load;
  logic cpl_taken;
  logic [TAG_W-1:0] cpl_pick_tag;

  logic [READ_ENTRIES-1:0] hit_whole;
  logic [READ_ENTRIES-1:0] hit_merge;
  logic [READ_ENTRIES-1:0] hit_snapshot;
  logic [READ_ENTRIES-1:0] hit_writeback;
  logic [READ_ENTRIES-1:0] hit_birsp;
  phase_t phase_next [READ_ENTRIES];

  // kinds
  for (genvar k = 0; k < READ_ENTRIES; k++) begin : g_kind
    assign r_snoop[k] = r_valid[k] && r_kind[k][1];
    assign r_read[k] = r_valid[k] && r_kind[k] == LANE_READ;
    assign r_flush[k] = r_valid[k] && r_kind[k] == LANE_FLUSH;
  end

  // slot choice: the lowest free slot; a slot retiring this cycle is still marked in use
  always_comb begin
    wrq_slot = '0;
    for (int j = WRITE_ENTRIES - 1; j >= 0; j--) begin
      if (!slot_busy[j]) begin
        wrq_slot = WR_W'(j);
      end
    end
    rd_slot = '0;
    for (int k = READ_ENTRIES - 1; k >= 0; k--) begin
      if (!r_valid[k]) begin
        rd_slot = RD_W'(k);
      end
    end
  end

  assign rd_alloc = rd_valid ? READ_ENTRIES'(1) << rd_slot : '0;
  assign wr_alloc = wr_valid ? WRITE_ENTRIES'(1) << wr_slot : '0;
  assign arriving = wr_alloc;

  // Compare against every entry and against the other lane. An entry selects its line's bit of each lane's
  // one-hot lookup result, because the encoded line comes too late for the rows and the merge decision.
  for (genvar j = 0; j < WRITE_ENTRIES; j++) begin : g_compare
    assign w_merging[j] = w_valid[j] && w_state[j] == W_MERGE;
    assign w_open[j] = w_valid[j] && w_state[j] == W_WAIT && !w_retire[j];
    assign wr_row_new[j] = wr_valid && w_open[j] && wr_lines[w_line[j]];
    assign rd_row_new[j] = rd_valid && ((w_open[j] && rd_lines[w_line[j]]) || (arriving[j] && same_addr));
  end

  for (genvar k = 0; k < READ_ENTRIES; k++) begin : g_gain
    assign gain[k] = wr_valid && r_snoop[k] && !r_retire[k] && wr_lines[r_line[k]];
  end

  assign fast_valid = wr_valid && wr_row_new == '0;

  merc_slice_matrix #(
    .READ_ENTRIES(READ_ENTRIES),
    .WRITE_ENTRIES(WRITE_ENTRIES),
    .RD_W(RD_W),
    .WR_W(WR_W)
  ) u_matrix (
    .clk(clk),
    .rst_n(rst_n),
    .rd_write(rd_valid),
    .rd_slot(rd_slot),
    .rd_row(rd_row_new),
    .wr_write(wr_valid),
    .wr_slot(wr_slot),
    .wr_row(wr_row_new),
    .gain(gain),
    .clear(w_merging),
    .rd_clear(rd_clear),
    .wr_clear(wr_clear)
  );

  // slow merge: the next write whose row is clear
  assign slow_ready = w_open & wr_clear;
  assign slow_onehot = next_wr(slow_ready, slow_last);
  assign slow_valid = |slow_ready;

  always_comb begin
    slow_slot = '0;
    slow_line = '0;
    for (int j = 0; j < WRITE_ENTRIES; j++) begin
      if (slow_onehot[j]) begin
        slow_slot = WR_W'(j);
        slow_line = w_line[j];
      end
    end
  end

  // read issue: the next read whose row is clear and whose line is whole
  for (genvar k = 0; k < READ_ENTRIES; k++) begin : g_issue
    assign issue_ready_vector[k] = r_read[k] && r_stage[k] == R_ACTIVE && rd_clear[k] && r_whole[k];
  end

  assign issue_onehot = next_rd(issue_ready_vector, issue_last);
  assign issue_valid = |issue_ready_vector;
  assign issue_take = issue_ready ? issue_onehot : '0;

  always_comb begin
    issue_entry = '0;
    issue_line = '0;
    issue_tag = '0;
    issue_index = '0;
    for (int k = 0; k < READ_ENTRIES; k++) begin
      if (issue_onehot[k]) begin
        issue_entry = RD_W'(k);
        issue_line = r_line[k];
        issue_tag = r_tag[k];
        issue_index = r_index[k];
      end
    end
  end

  assign read_finish = read_done ? READ_ENTRIES'(1) << read_done_entry : '0;

  // completions: writes in the low bits, flushes above
  for (genvar j = 0; j < WRITE_ENTRIES; j++) begin : g_cpl_write
    assign cpl_candidate[j] = w_valid[j] && w_state[j] == W_CPL;
  end

  for (genvar k = 0; k < READ_ENTRIES; k++) begin : g_cpl_flush
    assign cpl_candidate[WRITE_ENTRIES + k] = r_flush[k] && r_stage[k] == R_ACTIVE && r_phase[k] == P_COMPLETE;
  end

  // The tag is selected from the next candidate whatever cpl_ready is, so that the late ready only
  // loads the register
  assign cpl_load = !cpl_valid || cpl_ready;
  assign cpl_taken = cpl_valid && cpl_ready;
  assign cpl_next = next_cpl(cpl_candidate, cpl_last);
  assign cpl_pick = cpl_load ? cpl_next : '0;

  always_comb begin
    cpl_pick_tag = '0;
    for (int j = 0; j < WRITE_ENTRIES; j++) begin
      if (cpl_next[j]) begin
        cpl_pick_tag = write_tags[j];
      end
    end
    for (int k = 0; k < READ_ENTRIES; k++) begin
      if (cpl_next[WRITE_ENTRIES + k]) begin
        cpl_pick_tag = r_tag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_load) begin
      cpl_tag <= cpl_pick_tag;
      cpl_opcode <= |cpl_next[CPL_N-1:WRITE_ENTRIES];
    end
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_held <= '0;
    end else if (cpl_load) begin
      cpl_valid <= |cpl_pick;
      cpl_held <= cpl_pick;
    end
  end

  // retirement, one a lane a cycle
  for (genvar k = 0; k < READ_ENTRIES; k++) begin : g_retire_read
    assign r_retire_ready[k] = retire_allowed && r_valid[k] && (r_kind[k][1] ?
        (r_birsp[k] && rd_clear[k] && (!r_kind[k][0] || r_phase[k] == P_COMPLETE)) :
        (r_stage[k] == R_DONE));
  end

  for (genvar j = 0; j < WRITE_ENTRIES; j++) begin : g_retire_write
    assign w_retire_ready[j] = retire_allowed && w_valid[j] && w_state[j] == W_DONE;
  end

  assign r_retire = next_rd(r_retire_ready, r_retire_last);
  assign w_retire = next_wr(w_retire_ready, w_retire_last);

  // last picks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_last <= '0;
      slow_last <= '0;
      cpl_last <= '0;
      r_retire_last <= '0;
      w_retire_last <= '0;
    end else begin
      if (issue_valid && issue_ready) begin
        issue_last <= issue_entry;
      end
      if (slow_go) begin
        slow_last <= slow_slot;
      end
      if (cpl_load && cpl_candidate != '0) begin
        cpl_last <= encode_cpl(cpl_next);
      end
      if (r_retire != '0) begin
        r_retire_last <= encode_rd(r_retire);
      end
      if (w_retire != '0) begin
        w_retire_last <= encode_wr(w_retire);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < READ_ENTRIES; k++) begin
      if (r_retire[k]) begin
        snp_done_id <= r_tag[k][SNOOP_ID_W-1:0];
      end
    end
    if (!rst_n) begin
      crd_rd <= 1'b0;
      crd_wr <= 1'b0;
      snp_done_valid <= 1'b0;
    end else begin
      crd_rd <= |r_retire;
      crd_wr <= |w_retire;
      snp_done_valid <= |(r_retire & r_snoop);
    end
  end

  // read-lane entry events
  for (genvar k = 0; k < READ_ENTRIES; k++) begin : g_read_events
    assign hit_whole[k] = valid_write && valid_write_whole && r_line[k] == valid_write_line;
    assign hit_merge[k] = merge_dirty && r_line[k] == merge_line;
    assign hit_snapshot[k] = snapshot && r_line[k] == snapshot_line;
    assign hit_writeback[k] = writeback_done && r_line[k] == writeback_done_line;
    assign hit_birsp[k] = birsp_valid && r_tag[k][SNOOP_ID_W-1:0] == birsp_id;

    // flush progress: a write-back snapshot taken once the row is clear holds every earlier write
    always_comb begin
      phase_next[k] = r_phase[k];
      if (gain[k]) begin
        phase_next[k] = P_NEED;
      end else begin
        case (r_phase[k])
          P_NEED: begin
            if (rd_clear[k]) begin
              if (!r_present[k]) begin
                phase_next[k] = P_COMPLETE;
              end else if (r_dirty[k]) begin
                phase_next[k] = hit_snapshot[k] ? P_WRITEBACK : P_SNAPSHOT;
              end else if (r_writeback[k]) begin
                phase_next[k] = hit_writeback[k] ? P_COMPLETE : P_WRITEBACK;
              end else begin
                phase_next[k] = P_COMPLETE;
              end
            end
          end
          P_SNAPSHOT: begin
            if (hit_snapshot[k]) begin
              phase_next[k] = P_WRITEBACK;
            end
          end
          P_WRITEBACK: begin
            if (hit_writeback[k]) begin
              phase_next[k] = P_COMPLETE;
            end
          end
          default: begin
            phase_next[k] = P_COMPLETE;
          end
        endcase
      end
    end
  end

  // read-lane entries
  for (genvar k = 0; k < READ_ENTRIES; k++) begin : g_read_entry
    logic entry_gclk;

    merc_clock_gate u_gate (
      .clk(clk),
      .en(rd_alloc[k]),
      .test_en(scan_en),
      .gclk(entry_gclk)
    );

    logic [1:0] kind;
    logic [TAG_W-1:0] tag;
    logic [RRB_INDEX_W-1:0] index;
    logic present;
    logic [IW-1:0] line;

    always_ff @(posedge entry_gclk) begin
      kind <= rd_opcode;
      tag <= rd_tag;
      index <= rd_index;
      present <= rd_present;
      line <= rd_line;
    end

    assign r_kind[k] = kind;
    assign r_tag[k] = tag;
    assign r_index[k] = index;
    assign r_present[k] = present;
    assign r_line[k] = line;

    always_ff @(posedge clk) begin
      if (rd_alloc[k]) begin
        r_whole[k] <= rd_whole;
        r_dirty[k] <= rd_dirty;
        r_writeback[k] <= rd_writeback;
        r_birsp[k] <= birsp_valid && rd_tag[SNOOP_ID_W-1:0] == birsp_id;
        r_phase[k] <= P_NEED;
        r_stage[k] <= R_ACTIVE;
      end else begin
        r_whole[k] <= r_whole[k] | hit_whole[k];
        r_dirty[k] <= hit_merge[k] | (r_dirty[k] & !hit_snapshot[k]);
        r_writeback[k] <= hit_snapshot[k] | (r_writeback[k] & !hit_writeback[k]);
        r_birsp[k] <= r_birsp[k] | hit_birsp[k];
        r_phase[k] <= phase_next[k];
        if (issue_take[k] || cpl_pick[WRITE_ENTRIES + k]) begin
          r_stage[k] <= R_BUSY;
        end else if (read_finish[k] || (cpl_taken && cpl_held[WRITE_ENTRIES + k])) begin
          r_stage[k] <= R_DONE;
        end
      end
      if (!rst_n) begin
        r_valid[k] <= 1'b0;
      end else if (rd_alloc[k]) begin
        r_valid[k] <= 1'b1;
      end else if (r_retire[k]) begin
        r_valid[k] <= 1'b0;
      end
    end
  end

  // write-lane entries
  for (genvar j = 0; j < WRITE_ENTRIES; j++) begin : g_write_entry
    always_ff @(posedge clk) begin
      if (wr_alloc[j]) begin
        w_line[j] <= wr_line;
      end
      if (!rst_n) begin
        slot_busy[j] <= 1'b0;
        w_valid[j] <= 1'b0;
        w_state[j] <= W_WAIT;
      end else begin
        if (wrq_valid && wrq_slot == WR_W'(j)) begin
          slot_busy[j] <= 1'b1;
        end else if (w_retire[j]) begin
          slot_busy[j] <= 1'b0;
        end
        if (wr_alloc[j]) begin
          w_valid[j] <= 1'b1;
        end else if (w_retire[j]) begin
          w_valid[j] <= 1'b0;
        end
        if (wr_alloc[j]) begin
          w_state[j] <= fast_go ? W_MERGE : W_WAIT;
        end else begin
          case (w_state[j])
            W_WAIT: begin
              if (slow_go && slow_onehot[j]) begin
                w_state[j] <= W_MERGE;
              end
            end
            W_MERGE: begin
              w_state[j] <= W_CPL;
            end
            W_CPL: begin
              if (cpl_pick[j]) begin
                w_state[j] <= W_BUSY;
              end
            end
            W_BUSY: begin
              if (cpl_taken && cpl_held[j]) begin
                w_state[j] <= W_DONE;
              end
            end
            default: begin
              w_state[j] <= W_DONE;
            end
          endcase
        end
      end
    end
  end

  // Lines held by entries, and reads that wait for a fill. The second is registered, which delays a read
  // miss's fill by a cycle but keeps the matrix out of the fill pick's path.
  logic [BUFFER_LINES-1:0] read_wait_next;

  always_comb begin
    referenced = '0;
    read_wait_next = '0;
    for (int k = 0; k < READ_ENTRIES; k++) begin
      if (r_valid[k] && r_present[k]) begin
        referenced[r_line[k]] = 1'b1;
      end
      if (r_read[k] && r_stage[k] == R_ACTIVE && rd_clear[k] && !r_whole[k]) begin
        read_wait_next[r_line[k]] = 1'b1;
      end
    end
    for (int j = 0; j < WRITE_ENTRIES; j++) begin
      if (w_valid[j]) begin
        referenced[w_line[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else begin
      read_wait <= read_wait_next;
    end
  end

  assign active = |r_valid || |slot_busy;

  // no read entry at all, for the latency check
  assign read_quiet = r_read == '0;

  // The checks start once the reset has been applied: before that the state is unknown, and in the engine
  // the reset input can be known and high before the first reset reaches the slice
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // rule: a retiring slot is not reallocated in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      (rd_alloc & r_retire) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      (wr_alloc & w_retire) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      (rd_alloc & r_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      (wr_alloc & w_valid) == '0);

endmodule
