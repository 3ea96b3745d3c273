// Dunagiri-MERC slice: dependency matrix, merge buffer, checksums and one channel port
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

endmodule
