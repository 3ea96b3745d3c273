// Slice input registers: read lane, write-lane control and BIRsp
module merc_slice_input
  import merc_pkg::*;
#(
  parameter int SLOT_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ports
  input  logic req_valid,
  input  logic [1:0] req_opcode,
  input  logic [LINE_ADDR_W-1:0] req_addr,
  input  logic [TAG_W-1:0] req_tag,
  input  logic [RRB_INDEX_W-1:0] req_index,
  input  logic wrq_valid,
  input  logic [LINE_ADDR_W-1:0] wrq_addr,
  input  logic [SLOT_W-1:0] wrq_slot,
  input  logic snp_birsp_valid,
  input  logic [SNOOP_ID_W-1:0] snp_birsp_id,

  // compare stage
  output logic rd_valid,
  output logic [1:0] rd_opcode,
  output logic [LINE_ADDR_W-1:0] rd_addr,
  output logic [TAG_W-1:0] rd_tag,
  output logic [RRB_INDEX_W-1:0] rd_index,
  output logic wr_valid,
  output logic [LINE_ADDR_W-1:0] wr_addr,
  output logic [SLOT_W-1:0] wr_slot,
  output logic birsp_valid,
  output logic [SNOOP_ID_W-1:0] birsp_id
);

  logic read_gclk;
  logic write_gclk;

  // lane valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      wr_valid <= 1'b0;
      birsp_valid <= 1'b0;
    end else begin
      rd_valid <= req_valid;
      wr_valid <= wrq_valid;
      birsp_valid <= snp_birsp_valid;
    end
  end

  // read lane payload
  merc_clock_gate u_read_gate (
    .clk(clk),
    .en(req_valid),
    .test_en(scan_en),
    .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    rd_opcode <= req_opcode;
    rd_addr <= req_addr;
    rd_tag <= req_tag;
    rd_index <= req_index;
  end

  // write lane control; data, enables, tag and poison go straight into the store slot
  merc_clock_gate u_write_gate (
    .clk(clk),
    .en(wrq_valid),
    .test_en(scan_en),
    .gclk(write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    wr_addr <= wrq_addr;
    wr_slot <= wrq_slot;
  end

  // BIRsp
  always_ff @(posedge clk) begin
    if (snp_birsp_valid) begin
      birsp_id <= snp_birsp_id;
    end
  end

endmodule
