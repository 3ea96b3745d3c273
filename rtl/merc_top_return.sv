// Read-return buffer: 128 lines of 512 data bits plus tag and poison in nine 128x64 macros.
// Each read reserves a line at steering. The four slices' staged lines are written round-robin
// through the single write port, one line a cycle, and DRS drains written lines round from the line
// drained last.
// When no line is written and none is being read out, a slice's beat 1 goes with its staged
// beat 0 straight into the DRS register and its reserved line is released unused.
module merc_top_return
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // slice return ports
  input  logic [SLICES-1:0] rsp_valid,
  output logic [SLICES-1:0] rsp_ready,
  input  logic [SLICES-1:0] rsp_last,
  input  logic [HALF_W-1:0] rsp_data [SLICES],
  input  logic [RRB_INDEX_W-1:0] rsp_index [SLICES],
  input  logic [TAG_W-1:0] rsp_tag [SLICES],
  input  logic [SLICES-1:0] rsp_poison,

  // reservation at steering
  output logic reserve_valid,
  output logic [RRB_INDEX_W-1:0] reserve_index,
  input  logic reserve_take,

  // towards the DRS register
  output logic drs_valid,
  input  logic drs_ready,
  output logic [TAG_W-1:0] drs_tag,
  output logic [LINE_W-1:0] drs_data,
  output logic drs_poison,

  // memory BIST
  input  logic bist_sel,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [RRB_INDEX_W-1:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [TOP_MACROS*64-1:0] bist_rdata,

  output logic empty
);

  localparam int STATUS_W = 64 - TAG_W - 1;

  logic [SLICES-1:0] bypass_request;
  logic [SLICES-1:0] bypass_grant;
  logic [SLICES-1:0] write_request;
  logic [SLICES-1:0] write_grant;
  logic [LINE_W-1:0] bypass_line [SLICES];
  logic [LINE_W-1:0] staged_line [SLICES];
  logic [RRB_INDEX_W-1:0] line_index [SLICES];
  logic [TAG_W-1:0] line_tag [SLICES];
  logic [SLICES-1:0] line_poison;

  logic [RRB_LINES-1:0] reserved;
  logic [RRB_LINES-1:0] written;
  logic bypass_open;
  logic bypass_any;
  logic read_pending;
  logic read_push;
  logic read_start;
  logic [RRB_INDEX_W-1:0] read_index;
  logic write_any;

  logic we;
  logic [RRB_INDEX_W-1:0] waddr;
  logic [TOP_MACROS*64-1:0] wdata;
  logic [TOP_MACROS*64-1:0] rdata;

  logic [LINE_W-1:0] bypass_data;
  logic [TAG_W-1:0] bypass_tag;
  logic bypass_poison;
  logic [RRB_INDEX_W-1:0] bypass_index;

  // staging, one per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_stage
    merc_top_stage u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rsp_valid(rsp_valid[s]),
      .rsp_ready(rsp_ready[s]),
      .rsp_last(rsp_last[s]),
      .rsp_data(rsp_data[s]),
      .rsp_index(rsp_index[s]),
      .rsp_tag(rsp_tag[s]),
      .rsp_poison(rsp_poison[s]),
      .bypass_request(bypass_request[s]),
      .bypass_grant(bypass_grant[s]),
      .write_request(write_request[s]),
      .write_grant(write_grant[s]),
      .bypass_line(bypass_line[s]),
      .staged_line(staged_line[s]),
      .line_index(line_index[s]),
      .line_tag(line_tag[s]),
      .line_poison(line_poison[s])
    );
  end

  // bypass only while nothing waits in the buffer
  assign bypass_open = ~(|written) & ~read_pending & drs_ready;

  logic [SLICES-1:0] bypass_pick;

  merc_top_arbiter #(
    .WIDTH(SLICES)
  ) u_bypass_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(bypass_request),
    .advance(bypass_open),
    .grant(bypass_pick)
  );

  assign bypass_grant = bypass_open ? bypass_pick : '0;
  assign bypass_any = |bypass_grant;

  // write port
  merc_top_arbiter #(
    .WIDTH(SLICES)
  ) u_write_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(write_request),
    .advance(1'b1),
    .grant(write_grant)
  );

  assign write_any = |write_grant;

  always_comb begin
    waddr = '0;
    wdata = '0;
    bypass_data = '0;
    bypass_tag = '0;
    bypass_poison = 1'b0;
    bypass_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (write_grant[s]) begin
        waddr = line_index[s];
        wdata = {{STATUS_W{1'b0}}, line_poison[s], line_tag[s], staged_line[s]};
      end
      if (bypass_pick[s]) begin
        bypass_data = bypass_line[s];
        bypass_tag = line_tag[s];
        bypass_poison = line_poison[s];
        bypass_index = line_index[s];
      end
    end
  end

  assign we = write_any;

  // buffer macros
  for (genvar m = 0; m < TOP_MACROS; m++) begin : g_macro
    merc_sram_128x64 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .we(we),
      .waddr(waddr),
      .wdata(wdata[64*m +: 64]),
      .wmask({64{1'b1}}),
      .re(read_start),
      .raddr(read_index),
      .rdata(rdata[64*m +: 64]),
      .bist_sel(bist_sel),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  assign bist_rdata = rdata;

  // lowest set line, searched in groups of eight
  function automatic logic [RRB_INDEX_W:0] lowest_line(input logic [RRB_LINES-1:0] lines);
    logic found;
    logic [RRB_INDEX_W-1:0] index;
    logic [2:0] offset;
    found = 1'b0;
    index = '0;
    for (int group = RRB_LINES / 8 - 1; group >= 0; group--) begin
      if (|lines[8*group +: 8]) begin
        found = 1'b1;
        offset = '0;
        for (int member = 7; member >= 0; member--) begin
          if (lines[8*group + member]) begin
            offset = 3'(member);
          end
        end
        index = {(RRB_INDEX_W - 3)'(group), offset};
      end
    end
    return {found, index};
  endfunction

  // the lowest set line above the last one, else the lowest set line
  function automatic logic [RRB_INDEX_W:0] next_line(input logic [RRB_LINES-1:0] lines,
                                                     input logic [RRB_INDEX_W-1:0] last);
    logic [RRB_LINES-1:0] upper;
    logic [RRB_INDEX_W:0] upper_first;
    for (int line = 0; line < RRB_LINES; line++) begin
      upper[line] = lines[line] && RRB_INDEX_W'(line) > last;
    end
    upper_first = lowest_line(upper);
    return upper_first[RRB_INDEX_W] ? upper_first : lowest_line(lines);
  endfunction

  // drain: the next written line is kept in a register, so the macro read address and the clears
  // start at a flop; a read leaves its data on the macro outputs until it is pushed
  logic drain_valid;
  logic [RRB_INDEX_W-1:0] drain_index;
  logic [RRB_INDEX_W-1:0] drain_last;
  logic [RRB_INDEX_W:0] drain_first;
  logic [RRB_INDEX_W:0] drain_second;

  assign read_index = drain_index;

  assign read_push = read_pending & drs_ready;
  assign read_start = drain_valid & (~read_pending | read_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_start | (read_pending & ~read_push);
    end
  end

  assign drs_valid = read_push | bypass_any;
  assign drs_data = read_pending ? rdata[LINE_W-1:0] : bypass_data;
  assign drs_tag = read_pending ? rdata[LINE_W +: TAG_W] : bypass_tag;
  assign drs_poison = read_pending ? rdata[LINE_W + TAG_W] : bypass_poison;

  // written lines and reservations
  logic [RRB_LINES-1:0] written_set;
  logic [RRB_LINES-1:0] written_clear;
  logic [RRB_LINES-1:0] reserve_set;
  logic [RRB_LINES-1:0] reserve_clear;
  logic [RRB_LINES-1:0] reserved_after_take;
  logic [RRB_INDEX_W-1:0] first_free;
  logic [RRB_INDEX_W-1:0] second_free;
  logic first_found;
  logic second_found;

  always_comb begin
    written_set = '0;
    written_clear = '0;
    reserve_set = '0;
    reserve_clear = '0;
    written_set[waddr] = we;
    written_clear[read_index] = read_start;
    reserve_set[reserve_index] = reserve_take;
    reserve_clear[read_index] = read_start;
    if (bypass_any) begin
      reserve_clear[bypass_index] = 1'b1;
    end
  end

  assign reserved_after_take = reserved | (RRB_LINES'(1) << reserve_index);

  // The next free line and the next written line are searched from the registers alone, each twice:
  // as they stand and without the line that is taken in this cycle. The take only selects. Written lines
  // are searched round from the line drained last, so a steady stream of new lines can't hold one back.
  assign {first_found, first_free} = lowest_line(~reserved);
  assign {second_found, second_free} = lowest_line(~reserved_after_take);
  assign drain_first = next_line(written, drain_last);
  assign drain_second = next_line(written & ~(RRB_LINES'(1) << drain_index), drain_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      reserved <= '0;
      reserve_valid <= 1'b0;
      reserve_index <= '0;
      drain_valid <= 1'b0;
      drain_index <= '0;
      drain_last <= '0;
    end else begin
      written <= (written | written_set) & ~written_clear;
      reserved <= (reserved | reserve_set) & ~reserve_clear;
      reserve_valid <= reserve_take ? second_found : first_found;
      reserve_index <= reserve_take ? second_free : first_free;
      {drain_valid, drain_index} <= read_start ? drain_second : drain_first;
      if (read_start) begin
        drain_last <= drain_index;
      end
    end
  end

  // the drain register names a written line
  assert property (@(posedge clk) disable iff (!rst_n) drain_valid |-> written[drain_index]);

  assign empty = ~(|reserved) & ~read_pending;

endmodule
