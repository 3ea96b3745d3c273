// Memory channel controller model for one engine channel port
module merc_channel_model (
  input  logic clk,
  input  logic [1:0] channel,
  input  longint cycle,
  input  logic cmd_stall,
  input  logic wr_stall,
  input  logic beat_gaps,
  input  logic rd_hold,
  input  int latency_min,
  input  int latency_max,
  input  logic check_reset_quiet,
  input  logic judge,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic cmd_write,
  input  logic [43:0] cmd_addr,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [287:0] wr_data,
  output logic rd_valid,
  output logic [287:0] rd_data,
  input  logic flush_req,
  output logic flush_ack,
  output logic flush_done
);
  import merc_model::*;

  typedef struct {
    logic [43:0] address;
    int writes_before;
    longint due;
    bit ready;
    logic [575:0] line;
  } read_t;

  read_t reads[$];
  logic [43:0] write_addresses[$];
  logic [287:0] write_beats[$];
  int writes_commanded;
  int writes_completed;
  int flush_wait;
  int flush_delay;
  bit beat1_next;
  logic [287:0] beat1_data;
  random_source random;

  logic last_cmd_valid;
  logic last_cmd_ready;
  logic last_cmd_write;
  logic [43:0] last_cmd_addr;
  logic last_wr_valid;
  logic last_wr_ready;
  logic [287:0] last_wr_data;

  initial begin
    writes_commanded = 0;
    writes_completed = 0;
    flush_wait = 0;
    flush_delay = 0;
    beat1_next = 0;
    cmd_ready = 1'b0;
    wr_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    flush_ack = 1'b0;
    flush_done = 1'b0;
    last_cmd_valid = 1'b0;
    last_cmd_ready = 1'b0;
    last_wr_valid = 1'b0;
    last_wr_ready = 1'b0;
    last_cmd_write = 1'b0;
    last_cmd_addr = '0;
    last_wr_data = '0;
  end

  function automatic channel_memory memory();
    return merc_model::model.memory[channel];
  endfunction

  // a read sees exactly the writes commanded before it
  function automatic void take_snapshots();
    foreach (reads[i]) begin
      if (!reads[i].ready && reads[i].writes_before <= writes_completed) begin
        reads[i].line = memory().fetch(reads[i].address);
        reads[i].ready = 1;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [575:0] line;
    read_t entry;
    channel_memory channel_store;
    channel_store = merc_model::model.memory[channel];

    if (random == null) begin
      random = new(64'h5EED_0000 + channel);
    end
    flush_done <= 1'b0;

    // nothing the engine offers counts until its reset has acted: no transfer is taken, no output judged
    if (judge !== 1'b1) begin
      last_cmd_valid = 1'b0;
      last_wr_valid = 1'b0;
      flush_wait = 0;
      cmd_ready <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      // the engine's side of the valid/ready rules
      if (last_cmd_valid === 1'b1 && last_cmd_ready !== 1'b1) begin
        if (cmd_valid !== 1'b1 || cmd_write !== last_cmd_write || cmd_addr !== last_cmd_addr) begin
          fail($sformatf("cycle %0d ch%0d_cmd: valid dropped or payload changed before the transfer", cycle, channel),
               "channel cmd stability");
        end
      end
      if (last_wr_valid === 1'b1 && last_wr_ready !== 1'b1) begin
        if (wr_valid !== 1'b1 || wr_data !== last_wr_data) begin
          fail($sformatf("cycle %0d ch%0d_wr: valid dropped or beat changed before the transfer", cycle, channel),
               "channel wr stability");
        end
      end
      if (cmd_valid === 1'b1 && $isunknown({cmd_write, cmd_addr})) begin
        fail($sformatf("cycle %0d ch%0d_cmd: unknown payload while valid", cycle, channel));
      end
      if (check_reset_quiet && (cmd_valid === 1'b1 || wr_valid === 1'b1)) begin
        fail($sformatf("cycle %0d ch%0d: cmd_valid %b wr_valid %b during core reset", cycle, channel, cmd_valid,
                       wr_valid), "channel valid in reset");
      end
      if ((flush_req === 1'b1 || flush_ack === 1'b1) && cmd_valid === 1'b1) begin
        fail($sformatf("cycle %0d ch%0d_cmd: command offered during the flush handshake (req %b ack %b)", cycle,
                       channel, flush_req, flush_ack), "command in flush");
      end
      last_cmd_valid = cmd_valid;
      last_cmd_ready = cmd_ready;
      last_cmd_write = cmd_write;
      last_cmd_addr = cmd_addr;
      last_wr_valid = wr_valid;
      last_wr_ready = wr_ready;
      last_wr_data = wr_data;

      // write beats, then commands, in arrival order
      if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
        write_beats.push_back(wr_data);
      end
      while (write_addresses.size() > 0 && write_beats.size() >= 2) begin
        logic [43:0] address;
        logic [287:0] beat0;
        logic [287:0] beat1;
        address = write_addresses.pop_front();
        beat0 = write_beats.pop_front();
        beat1 = write_beats.pop_front();
        writes_completed++;
        channel_store.store(address, {beat1, beat0});
        merc_model::model.channel_write_done(channel, address, beat0, beat1, cycle);
        take_snapshots();
      end
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        if (cmd_write) begin
          write_addresses.push_back(cmd_addr);
          writes_commanded++;
          if (channel_store.write_commands.exists(cmd_addr)) begin
            channel_store.write_commands[cmd_addr]++;
          end else begin
            channel_store.write_commands[cmd_addr] = 1;
          end
          while (write_addresses.size() > 0 && write_beats.size() >= 2) begin
            logic [43:0] address;
            logic [287:0] beat0;
            logic [287:0] beat1;
            address = write_addresses.pop_front();
            beat0 = write_beats.pop_front();
            beat1 = write_beats.pop_front();
            writes_completed++;
            channel_store.store(address, {beat1, beat0});
            merc_model::model.channel_write_done(channel, address, beat0, beat1, cycle);
            take_snapshots();
          end
        end else begin
          entry.address = cmd_addr;
          entry.writes_before = writes_commanded;
          entry.due = cycle + latency_min;
          if (latency_max > latency_min) begin
            entry.due += random.below(latency_max - latency_min + 1);
          end
          entry.ready = 0;
          entry.line = '0;
          reads.push_back(entry);
          take_snapshots();
          if (channel_store.read_commands.exists(cmd_addr)) begin
            channel_store.read_commands[cmd_addr]++;
          end else begin
            channel_store.read_commands[cmd_addr] = 1;
          end
        end
      end

      // read beats: beat 0 its latency after its command, beat 1 next (or later with gaps), reads in order;
      // rd_hold keeps the next read back for as long as it is high
      rd_valid <= 1'b0;
      if (beat1_next) begin
        if (!(beat_gaps && random.chance(30))) begin
          rd_valid <= 1'b1;
          rd_data <= beat1_data;
          beat1_next = 0;
        end
      end else if (rd_hold !== 1'b1 && reads.size() > 0 && reads[0].ready && cycle + 1 >= reads[0].due &&
                   !(beat_gaps && random.chance(30))) begin
        entry = reads.pop_front();
        rd_valid <= 1'b1;
        rd_data <= entry.line[287:0];
        beat1_data = entry.line[575:288];
        beat1_next = 1;
      end

      // flush handshake: old reads keep coming until ack; at ack every pending read and incomplete write is gone
      if (flush_req === 1'b1 && flush_ack === 1'b0) begin
        if (flush_wait == 0) begin
          flush_delay = 20 + random.below(60);
        end
        flush_wait++;
        if (flush_wait >= flush_delay) begin
          reads.delete();
          beat1_next = 0;
          rd_valid <= 1'b0;
          writes_completed = writes_completed + write_addresses.size();
          writes_commanded = writes_completed;
          write_addresses.delete();
          write_beats.delete();
          flush_ack <= 1'b1;
          flush_wait = 0;
        end
      end else if (flush_req === 1'b0 && flush_ack === 1'b1) begin
        flush_ack <= 1'b0;
        flush_done <= 1'b1;
      end else if (flush_req !== 1'b1) begin
        flush_wait = 0;
      end
      cmd_ready <= !cmd_stall;
      wr_ready <= !wr_stall;
    end

    channel_store.pending_commands = write_addresses.size();
    channel_store.pending_beats = write_beats.size();
    channel_store.pending_reads = reads.size() + int'(beat1_next);
  end

endmodule
