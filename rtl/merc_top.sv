// Dunagiri-MERC top level: host ports, steering, read-return buffer, snoop tracker, control and test
module merc_top
  import merc_pkg::*;
#(
  parameter logic [31:0] IDCODE = 32'h1000_0001
) (
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic rst_axi_n,

  // M2S Req
  input  logic host_req_valid,
  output logic host_req_ready,
  input  logic host_req_opcode,
  input  logic [HOST_ADDR_W-1:0] host_req_addr,
  input  logic [TAG_W-1:0] host_req_tag,

  // M2S RwD
  input  logic host_rwd_valid,
  output logic host_rwd_ready,
  input  logic [HOST_ADDR_W-1:0] host_rwd_addr,
  input  logic [TAG_W-1:0] host_rwd_tag,
  input  logic [LINE_W-1:0] host_rwd_data,
  input  logic [BE_W-1:0] host_rwd_be,
  input  logic host_rwd_poison,

  // S2M DRS
  output logic host_drs_valid,
  input  logic host_drs_ready,
  output logic [TAG_W-1:0] host_drs_tag,
  output logic [LINE_W-1:0] host_drs_data,
  output logic host_drs_poison,

  // S2M NDR
  output logic host_ndr_valid,
  input  logic host_ndr_ready,
  output logic [TAG_W-1:0] host_ndr_tag,
  output logic host_ndr_opcode,

  // S2M BISnp
  output logic host_bisnp_valid,
  input  logic host_bisnp_ready,
  output logic [HOST_ADDR_W-1:0] host_bisnp_addr,
  output logic [SNOOP_ID_W-1:0] host_bisnp_id,
  output logic host_bisnp_opcode,

  // M2S BIRsp
  input  logic host_birsp_valid,
  output logic host_birsp_ready,
  input  logic [SNOOP_ID_W-1:0] host_birsp_id,
  input  logic [1:0] host_birsp_opcode,

  // channel 0
  output logic ch0_cmd_valid,
  input  logic ch0_cmd_ready,
  output logic ch0_cmd_write,
  output logic [LINE_ADDR_W-1:0] ch0_cmd_addr,
  output logic ch0_wr_valid,
  input  logic ch0_wr_ready,
  output logic [BEAT_W-1:0] ch0_wr_data,
  input  logic ch0_rd_valid,
  input  logic [BEAT_W-1:0] ch0_rd_data,
  output logic ch0_flush_req,
  input  logic ch0_flush_ack,

  // channel 1
  output logic ch1_cmd_valid,
  input  logic ch1_cmd_ready,
  output logic ch1_cmd_write,
  output logic [LINE_ADDR_W-1:0] ch1_cmd_addr,
  output logic ch1_wr_valid,
  input  logic ch1_wr_ready,
  output logic [BEAT_W-1:0] ch1_wr_data,
  input  logic ch1_rd_valid,
  input  logic [BEAT_W-1:0] ch1_rd_data,
  output logic ch1_flush_req,
  input  logic ch1_flush_ack,

  // channel 2
  output logic ch2_cmd_valid,
  input  logic ch2_cmd_ready,
  output logic ch2_cmd_write,
  output logic [LINE_ADDR_W-1:0] ch2_cmd_addr,
  output logic ch2_wr_valid,
  input  logic ch2_wr_ready,
  output logic [BEAT_W-1:0] ch2_wr_data,
  input  logic ch2_rd_valid,
  input  logic [BEAT_W-1:0] ch2_rd_data,
  output logic ch2_flush_req,
  input  logic ch2_flush_ack,

  // channel 3
  output logic ch3_cmd_valid,
  input  logic ch3_cmd_ready,
  output logic ch3_cmd_write,
  output logic [LINE_ADDR_W-1:0] ch3_cmd_addr,
  output logic ch3_wr_valid,
  input  logic ch3_wr_ready,
  output logic [BEAT_W-1:0] ch3_wr_data,
  input  logic ch3_rd_valid,
  input  logic [BEAT_W-1:0] ch3_rd_data,
  output logic ch3_flush_req,
  input  logic ch3_flush_ack,

  // AXI4-Lite control
  output logic axi_clk,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // scan and memory BIST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic bist_mode,
  input  logic bist_start,
  output logic bist_done,
  output logic bist_fail,

  // IEEE 1149.1 TAP
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n
);

endmodule
