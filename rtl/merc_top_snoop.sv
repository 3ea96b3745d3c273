// Snoop tracker with 16 entries. A post takes the lowest free snoop ID; snoops then go to their
// slice on the read lane and afterwards to the host on BISnp, both in posting order. A BIRsp is
// held until every RwD accepted before it has left steering, then goes to the snoop's slice, or
// is dropped and flagged if its snoop was not sent to the host or was already answered. The
// entry is freed when the slice reports the snoop done.
module merc_top_snoop
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic open,

  // post from the AXI4-Lite registers
  input  logic post,
  input  logic [HOST_ADDR_W-1:0] post_addr,
  input  logic post_opcode,
  input  logic post_flush,

  // towards steering
  output logic snoop_valid,
  input  logic snoop_take,
  output logic [HOST_ADDR_W-1:0] snoop_addr,
  output logic snoop_flush,
  output logic [SNOOP_ID_W-1:0] snoop_id,

  // towards the BISnp register
  output logic bisnp_valid,
  input  logic bisnp_ready,
  output logic [HOST_ADDR_W-1:0] bisnp_addr,
  output logic [SNOOP_ID_W-1:0] bisnp_id,
  output logic bisnp_opcode,
  input  logic bisnp_sent,
  input  logic [SNOOP_ID_W-1:0] bisnp_sent_id,

  // RwD order for BIRsp
  input  logic rwd_accept,
  input  logic rwd_sent,
  output logic [2:0] birsp_mark,

  // BIRsp from the skid buffer
  input  logic birsp_valid,
  output logic birsp_take,
  input  logic [SNOOP_ID_W-1:0] birsp_id,
  input  logic [1:0] birsp_opcode,
  input  logic [2:0] birsp_seq,
  output logic [SLICES-1:0] birsp_slice_valid,
  output logic [SNOOP_ID_W-1:0] birsp_slice_id,

  // completions from the slices
  input  logic [SLICES-1:0] snp_done_valid,
  input  logic [SNOOP_ID_W-1:0] snp_done_id [SLICES],

  // status
  output logic [SNOOP_ID_W:0] outstanding,
  output logic [15:0] done_count,
  output logic [SNOOP_ID_W-1:0] last_done_id,
  output logic [1:0] last_done_opcode,
  output logic [SNOOP_ID_W-1:0] last_post_id,
  output logic unexpected,
  input  logic clear_unexpected,
  output logic empty
);

  // entries
  logic [SNOOPS-1:0] allocated;
  logic [SNOOPS-1:0] announced;
  logic [SNOOPS-1:0] answered;
  logic [HOST_ADDR_W-1:0] entry_addr [SNOOPS];
  logic [SNOOPS-1:0] entry_opcode;
  logic [SNOOPS-1:0] entry_flush;
  logic [1:0] entry_response [SNOOPS];

  // posting order
  logic [SNOOP_ID_W-1:0] order [SNOOPS];
  logic [1:0] order_slice [SNOOPS];
  logic [SNOOP_ID_W-1:0] tail;
  logic [SNOOP_ID_W-1:0] slice_head;
  logic [SNOOP_ID_W-1:0] slice_head_id;
  logic [1:0] head_slice;
  logic [SNOOP_ID_W-1:0] host_head;
  logic [SNOOP_ID_W-1:0] host_head_id;
  logic [SNOOP_ID_W:0] to_slice;
  logic [SNOOP_ID_W:0] to_host;

  logic [SNOOP_ID_W-1:0] free_id;
  logic free_found;
  logic allocate;
  logic bisnp_take;

  logic [SNOOP_ID_W-1:0] done_ids [SLICES];
  logic [SLICES-1:0] done_q;

  logic [2:0] rwd_in_seq;
  logic [2:0] rwd_out_seq;
  logic [2:0] birsp_ahead;
  logic birsp_allowed;
  logic birsp_expected;

  // lowest free ID
  always_comb begin
    free_id = '0;
    free_found = 1'b0;
    for (int id = SNOOPS - 1; id >= 0; id--) begin
      if (!allocated[id]) begin
        free_id = SNOOP_ID_W'(id);
        free_found = 1'b1;
      end
    end
  end

  assign allocate = post & free_found;

  // to the slice, then to the host
  assign snoop_valid = open & (to_slice != '0);
  // The ID and slice of the snoop at the head of each queue are held in registers, so steering and
  // the BISnp register read one entry behind a flop instead of the 16-way queue read
  assign snoop_id = slice_head_id;
  assign snoop_addr = {entry_addr[snoop_id][HOST_ADDR_W-1:2], head_slice};
  assign snoop_flush = entry_flush[snoop_id];

  assign bisnp_valid = (to_host != '0);
  assign bisnp_id = host_head_id;
  assign bisnp_addr = entry_addr[bisnp_id];
  assign bisnp_opcode = entry_opcode[bisnp_id];
  assign bisnp_take = bisnp_valid & bisnp_ready;

  // BIRsp waits for the RwDs accepted up to its own acceptance
  assign birsp_mark = rwd_in_seq + 3'(rwd_accept);
  assign birsp_ahead = birsp_seq - rwd_out_seq;
  assign birsp_allowed = (birsp_ahead != 3'd1) & (birsp_ahead != 3'd2);
  assign birsp_take = birsp_valid & birsp_allowed;
  assign birsp_expected = allocated[birsp_id] & announced[birsp_id] & ~answered[birsp_id];
  assign birsp_slice_id = birsp_id;

  always_comb begin
    birsp_slice_valid = '0;
    birsp_slice_valid[entry_addr[birsp_id][1:0]] = birsp_take & birsp_expected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rwd_in_seq <= '0;
      rwd_out_seq <= '0;
    end else begin
      rwd_in_seq <= birsp_mark;
      rwd_out_seq <= rwd_out_seq + 3'(rwd_sent);
    end
  end

  // completions, registered from the slices
  always_ff @(posedge clk) begin
    done_ids <= snp_done_id;
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= snp_done_valid;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      announced <= '0;
      answered <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (done_q[s]) begin
          allocated[done_ids[s]] <= 1'b0;
          announced[done_ids[s]] <= 1'b0;
          answered[done_ids[s]] <= 1'b0;
        end
      end
      if (allocate) begin
        allocated[free_id] <= 1'b1;
      end
      if (bisnp_sent) begin
        announced[bisnp_sent_id] <= 1'b1;
      end
      if (birsp_take && birsp_expected) begin
        answered[birsp_id] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_addr[free_id] <= post_addr;
      entry_opcode[free_id] <= post_opcode;
      entry_flush[free_id] <= post_flush;
      order[tail] <= free_id;
      order_slice[tail] <= post_addr[1:0];
    end
    if (birsp_take && birsp_expected) begin
      entry_response[birsp_id] <= birsp_opcode;
    end
  end

  // order pointers and head registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      slice_head <= '0;
      slice_head_id <= '0;
      head_slice <= '0;
      host_head <= '0;
      host_head_id <= '0;
      to_slice <= '0;
      to_host <= '0;
    end else begin
      if (snoop_take && (to_slice > (SNOOP_ID_W + 1)'(1))) begin
        slice_head_id <= order[slice_head + SNOOP_ID_W'(1)];
        head_slice <= order_slice[slice_head + SNOOP_ID_W'(1)];
      end else if (allocate && (to_slice == (SNOOP_ID_W + 1)'(snoop_take))) begin
        slice_head_id <= free_id;
        head_slice <= post_addr[1:0];
      end
      if (bisnp_take && (to_host > (SNOOP_ID_W + 1)'(1))) begin
        host_head_id <= order[host_head + SNOOP_ID_W'(1)];
      end else if (snoop_take && (to_host == (SNOOP_ID_W + 1)'(bisnp_take))) begin
        host_head_id <= slice_head_id;
      end
      tail <= tail + SNOOP_ID_W'(allocate);
      slice_head <= slice_head + SNOOP_ID_W'(snoop_take);
      host_head <= host_head + SNOOP_ID_W'(bisnp_take);
      to_slice <= to_slice + (SNOOP_ID_W + 1)'(allocate) - (SNOOP_ID_W + 1)'(snoop_take);
      to_host <= to_host + (SNOOP_ID_W + 1)'(snoop_take) - (SNOOP_ID_W + 1)'(bisnp_take);
    end
  end

  // the head registers follow the queue whenever a snoop waits
  assert property (@(posedge clk) disable iff (!rst_n) (to_slice != '0) |-> (head_slice == order_slice[slice_head]));
  assert property (@(posedge clk) disable iff (!rst_n) (to_slice != '0) |-> (slice_head_id == order[slice_head]));
  assert property (@(posedge clk) disable iff (!rst_n) (to_host != '0) |-> (host_head_id == order[host_head]));

  // status
  logic [SNOOP_ID_W:0] allocated_count;
  logic [2:0] done_now;
  logic done_any;
  logic [SNOOP_ID_W-1:0] done_last;

  always_comb begin
    allocated_count = '0;
    for (int id = 0; id < SNOOPS; id++) begin
      allocated_count = allocated_count + (SNOOP_ID_W + 1)'(allocated[id]);
    end
    done_now = '0;
    done_any = 1'b0;
    done_last = '0;
    for (int s = 0; s < SLICES; s++) begin
      done_now = done_now + 3'(done_q[s]);
      if (done_q[s]) begin
        done_any = 1'b1;
        done_last = done_ids[s];
      end
    end
  end

  assign outstanding = allocated_count;
  assign empty = ~(|allocated);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      last_done_id <= '0;
      last_done_opcode <= '0;
      last_post_id <= '0;
      unexpected <= 1'b0;
    end else begin
      done_count <= done_count + 16'(done_now);
      if (done_any) begin
        last_done_id <= done_last;
        last_done_opcode <= entry_response[done_last];
      end
      if (allocate) begin
        last_post_id <= free_id;
      end
      if (clear_unexpected) begin
        unexpected <= 1'b0;
      end
      if (birsp_take && !birsp_expected) begin
        unexpected <= 1'b1;
      end
    end
  end

endmodule
