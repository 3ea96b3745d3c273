// Steering of host requests and snoops to the slices by line address bits [1:0].
// A request leaves only with an entry credit of its lane at its slice, and a read only with a
// reserved line of the read-return buffer. Snoops share the read lane and take precedence over
// host requests in a cycle where both could go. Credits return one per lane and cycle on crd_.
module merc_top_steer
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // host requests from the skid buffers
  input  logic req_valid,
  output logic req_take,
  input  logic req_opcode,
  input  logic [HOST_ADDR_W-1:0] req_addr,
  input  logic [TAG_W-1:0] req_tag,

  input  logic rwd_valid,
  output logic rwd_take,
  input  logic [HOST_ADDR_W-1:0] rwd_addr,
  input  logic [TAG_W-1:0] rwd_tag,
  input  logic [LINE_W-1:0] rwd_data,
  input  logic [BE_W-1:0] rwd_be,
  input  logic rwd_poison,

  // snoops from the tracker
  input  logic snoop_valid,
  output logic snoop_take,
  input  logic [HOST_ADDR_W-1:0] snoop_addr,
  input  logic snoop_flush,
  input  logic [SNOOP_ID_W-1:0] snoop_id,

  // read-return buffer reservation
  input  logic reserve_valid,
  input  logic [RRB_INDEX_W-1:0] reserve_index,
  output logic reserve_take,

  // credits from the slices
  input  logic [SLICES-1:0] crd_rd,
  input  logic [SLICES-1:0] crd_wr,
  output logic credits_home,

  // lanes, first stage
  output logic [SLICES-1:0] read_valid,
  output logic [1:0] read_opcode,
  output logic [LINE_ADDR_W-1:0] read_addr,
  output logic [TAG_W-1:0] read_tag,
  output logic [RRB_INDEX_W-1:0] read_index,

  output logic [SLICES-1:0] write_valid,
  output logic [LINE_ADDR_W-1:0] write_addr,
  output logic [TAG_W-1:0] write_tag,
  output logic [LINE_W-1:0] write_data,
  output logic [BE_W-1:0] write_be,
  output logic write_poison
);

  localparam int READ_CREDIT_W = $clog2(RD_ENTRIES + 1);
  localparam int WRITE_CREDIT_W = $clog2(WR_ENTRIES + 1);

  logic [SLICES-1:0] crd_rd_q;
  logic [SLICES-1:0] crd_wr_q;
  logic [READ_CREDIT_W-1:0] read_credit [SLICES];
  logic [WRITE_CREDIT_W-1:0] write_credit [SLICES];
  logic [SLICES-1:0] read_credit_ok;
  logic [SLICES-1:0] write_credit_ok;
  logic [SLICES-1:0] read_home;
  logic [SLICES-1:0] write_home;

  logic [1:0] req_slice;
  logic [1:0] rwd_slice;
  logic [1:0] snoop_slice;
  logic req_is_read;
  logic snoop_go;
  logic req_go;
  logic write_go;
  logic [SLICES-1:0] read_send;
  logic [SLICES-1:0] write_send;

  assign req_slice = req_addr[1:0];
  assign rwd_slice = rwd_addr[1:0];
  assign snoop_slice = snoop_addr[1:0];
  assign req_is_read = (req_opcode == OP_MEM_RD);

  // read lane: snoop first, then host request
  assign snoop_go = snoop_valid & read_credit_ok[snoop_slice];
  assign req_go = req_valid & ~snoop_go & read_credit_ok[req_slice] & (~req_is_read | reserve_valid);
  assign snoop_take = snoop_go;
  assign req_take = req_go;
  assign reserve_take = req_go & req_is_read;

  always_comb begin
    read_send = '0;
    if (snoop_go) begin
      read_send[snoop_slice] = 1'b1;
    end else if (req_go) begin
      read_send[req_slice] = 1'b1;
    end
  end

  assign read_valid = read_send;

  always_comb begin
    if (snoop_go) begin
      read_opcode = snoop_flush ? LANE_SNOOP_FLUSH : LANE_SNOOP;
      read_addr = snoop_addr[HOST_ADDR_W-1:2];
      read_tag = TAG_W'(snoop_id);
      read_index = '0;
    end else begin
      read_opcode = req_is_read ? LANE_READ : LANE_FLUSH;
      read_addr = req_addr[HOST_ADDR_W-1:2];
      read_tag = req_tag;
      read_index = req_is_read ? reserve_index : '0;
    end
  end

  // write lane
  assign write_go = rwd_valid & write_credit_ok[rwd_slice];
  assign rwd_take = write_go;

  always_comb begin
    write_send = '0;
    write_send[rwd_slice] = write_go;
  end

  assign write_valid = write_send;
  assign write_addr = rwd_addr[HOST_ADDR_W-1:2];
  assign write_tag = rwd_tag;
  assign write_data = rwd_data;
  assign write_be = rwd_be;
  assign write_poison = rwd_poison;

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_rd_q <= '0;
      crd_wr_q <= '0;
    end else begin
      crd_rd_q <= crd_rd;
      crd_wr_q <= crd_wr;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_credit[s] <= READ_CREDIT_W'(RD_ENTRIES);
        write_credit[s] <= WRITE_CREDIT_W'(WR_ENTRIES);
      end else begin
        read_credit[s] <= read_credit[s] - READ_CREDIT_W'(read_send[s]) + READ_CREDIT_W'(crd_rd_q[s]);
        write_credit[s] <= write_credit[s] - WRITE_CREDIT_W'(write_send[s]) + WRITE_CREDIT_W'(crd_wr_q[s]);
      end
    end

    assign read_credit_ok[s] = (read_credit[s] != '0);
    assign write_credit_ok[s] = (write_credit[s] != '0);
    assign read_home[s] = (read_credit[s] == READ_CREDIT_W'(RD_ENTRIES));
    assign write_home[s] = (write_credit[s] == WRITE_CREDIT_W'(WR_ENTRIES));
  end

  assign credits_home = (&read_home) & (&write_home);

endmodule
