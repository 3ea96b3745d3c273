// Channel command side: the flush handshake after reset, the command register, the queue of lines whose
// read beats are due, and the queue of write-backs until both their command and their beats are taken.
// Reads have priority over write-backs on the command port.
module merc_slice_channel
  import merc_pkg::*;
#(
  parameter int READS = 32,
  parameter int WRITEBACKS = 4
) (
  input  logic clk,
  input  logic rst_n,

  // channel command and flush handshake
  output logic ch_cmd_valid,
  input  logic ch_cmd_ready,
  output logic ch_cmd_write,
  output logic [LINE_ADDR_W-1:0] ch_cmd_addr,
  output logic ch_flush_req,
  input  logic ch_flush_ack,
  output logic open,
  output logic flushed,

  // fill picks
  input  logic fill_pick_valid,
  input  logic [BUFFER_INDEX_W-1:0] fill_pick_line,
  output logic fill_pick_take,

  // line addresses
  output logic [BUFFER_INDEX_W-1:0] address_line,
  input  logic [LINE_ADDR_W-1:0] address_value,

  // read beats due
  output logic [BUFFER_INDEX_W-1:0] head_line,
  input  logic pop,

  // write-backs
  input  logic snapshot,
  input  logic [BUFFER_INDEX_W-1:0] snapshot_line,
  input  logic line_sent,
  output logic writeback_room,
  output logic writeback_done,
  output logic [BUFFER_INDEX_W-1:0] writeback_done_line,
  output logic busy
);

  localparam int READ_PTR_W = $clog2(READS) + 1;
  localparam int WB_PTR_W = $clog2(WRITEBACKS) + 1;
  localparam int READ_IDX_W = $clog2(READS);
  localparam int WB_IDX_W = $clog2(WRITEBACKS);

  typedef enum logic [1:0] {
    FLUSH_LOW,
    FLUSH_HIGH,
    FLUSH_OPEN
  } flush_t;

  flush_t flush_state;
  logic ack;

  logic [BUFFER_INDEX_W-1:0] read_line [READS];
  logic [READ_PTR_W-1:0] read_head;
  logic [READ_PTR_W-1:0] read_tail;
  logic [READ_PTR_W-1:0] read_head_next;
  logic [READ_PTR_W-1:0] read_tail_next;
  logic read_full;

  logic [BUFFER_INDEX_W-1:0] writeback_line [WRITEBACKS];
  logic [WB_PTR_W-1:0] wb_tail;
  logic [WB_PTR_W-1:0] wb_head;
  logic [WB_PTR_W-1:0] wb_command;
  logic [WB_PTR_W-1:0] wb_command_taken;
  logic [WB_PTR_W-1:0] wb_beats_taken;

  logic load;
  logic select_read;
  logic select_write;

  // flush handshake: wait for ack low, raise req until ack is seen high, then open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      flush_state <= FLUSH_LOW;
      ch_flush_req <= 1'b1;
    end else begin
      ack <= ch_flush_ack;
      case (flush_state)
        FLUSH_LOW: begin
          if (!ack) begin
            flush_state <= FLUSH_HIGH;
          end
        end
        FLUSH_HIGH: begin
          if (ack) begin
            flush_state <= FLUSH_OPEN;
            ch_flush_req <= 1'b0;
          end
        end
        default: begin
          flush_state <= FLUSH_OPEN;
        end
      endcase
    end
  end

  assign open = flush_state == FLUSH_OPEN;

  // the handshake has ended with request and acknowledge both low; a register, so that the top reads it on the
  // slice's north face rather than from the channel pins on the die's south edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 1'b0;
    end else begin
      flushed <= open && !ack;
    end
  end

  // command register
  assign load = open && (!ch_cmd_valid || ch_cmd_ready);
  assign select_read = fill_pick_valid && !read_full;
  assign select_write = !select_read && wb_command != wb_tail;
  assign fill_pick_take = load && select_read;
  assign address_line = select_read ? fill_pick_line : writeback_line[wb_command[WB_IDX_W-1:0]];

  always_ff @(posedge clk) begin
    if (load) begin
      ch_cmd_write <= select_write;
      ch_cmd_addr <= address_value;
    end
    if (!rst_n) begin
      ch_cmd_valid <= 1'b0;
    end else if (load) begin
      ch_cmd_valid <= select_read || select_write;
    end
  end

  // read beats due, in command order
  always_ff @(posedge clk) begin
    if (fill_pick_take) begin
      read_line[read_tail[READ_IDX_W-1:0]] <= fill_pick_line;
    end
    if (!rst_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_full <= 1'b0;
    end else begin
      read_tail <= read_tail_next;
      read_head <= read_head_next;
      read_full <= (read_tail_next - read_head_next) == READ_PTR_W'(READS);
    end
  end

  assign read_tail_next = read_tail + READ_PTR_W'(fill_pick_take);
  assign read_head_next = read_head + READ_PTR_W'(pop);

  assign head_line = read_line[read_head[READ_IDX_W-1:0]];

  // write-backs: done once both the command and the two beats are taken
  assign writeback_room = (wb_tail - wb_head) != WB_PTR_W'(WRITEBACKS);
  assign writeback_done = wb_head != wb_command_taken && wb_head != wb_beats_taken;
  assign writeback_done_line = writeback_line[wb_head[WB_IDX_W-1:0]];

  always_ff @(posedge clk) begin
    if (snapshot) begin
      writeback_line[wb_tail[WB_IDX_W-1:0]] <= snapshot_line;
    end
    if (!rst_n) begin
      wb_tail <= '0;
      wb_head <= '0;
      wb_command <= '0;
      wb_command_taken <= '0;
      wb_beats_taken <= '0;
    end else begin
      wb_tail <= wb_tail + WB_PTR_W'(snapshot);
      wb_head <= wb_head + WB_PTR_W'(writeback_done);
      wb_command <= wb_command + WB_PTR_W'(load && select_write);
      wb_command_taken <= wb_command_taken + WB_PTR_W'(ch_cmd_valid && ch_cmd_ready && ch_cmd_write);
      wb_beats_taken <= wb_beats_taken + WB_PTR_W'(line_sent);
    end
  end

  assign busy = ch_cmd_valid || read_head != read_tail || wb_head != wb_tail || !open;

endmodule
