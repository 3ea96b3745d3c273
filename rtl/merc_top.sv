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

  // clocks and resets; the core reset reaches the top's units through one register per unit
  localparam int RESET_COPIES = 11;
  localparam int RST_CONTROL = 0;
  localparam int RST_HOST_IN = 1;
  localparam int RST_RWD = 2;
  localparam int RST_SNOOP = 3;
  localparam int RST_STEER = 4;
  localparam int RST_LANES = 5;
  localparam int RST_RETURN = 7;
  localparam int RST_HOST_OUT = 8;
  localparam int RST_ERRORS = 9;
  localparam int RST_BIST = 10;

  logic core_sync_n;
  logic [RESET_COPIES-1:0] core_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic axi_rst_n;
  logic axi_tick;
  logic clk_axi;

  merc_top_reset #(
    .COPIES(RESET_COPIES)
  ) u_reset (
    .clk(clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .rst_axi_n(rst_axi_n),
    .axi_tick(axi_tick),
    .core_sync_n(core_sync_n),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .axi_rst_n(axi_rst_n)
  );

  // the divider takes the synchronizer output itself, so axi_clk stops and restarts as before
  merc_top_clk_div u_clk_div (
    .clk(clk),
    .rst_n(core_sync_n),
    .scan_en(scan_en),
    .axi_tick(axi_tick),
    .clk_axi(clk_axi)
  );

  assign axi_clk = clk_axi;

  // The core takes AXI commands and CTRL only after the AXI reset stretch has ended. At power-up
  // the AXI registers are first reset on the first clk_axi edge after the core reset, which is the
  // same edge on which the core would take their unknown power-up values.
  logic axi_sample;

  assign axi_sample = axi_tick & axi_rst_n;

  // slice ports
  logic [SLICES-1:0] slice_req_valid;
  logic [1:0] slice_req_opcode [SLICES];
  logic [LINE_ADDR_W-1:0] slice_req_addr [SLICES];
  logic [TAG_W-1:0] slice_req_tag [SLICES];
  logic [RRB_INDEX_W-1:0] slice_req_index [SLICES];
  logic [SLICES-1:0] slice_wrq_valid;
  logic [LINE_ADDR_W-1:0] slice_wrq_addr [SLICES];
  logic [TAG_W-1:0] slice_wrq_tag [SLICES];
  logic [LINE_W-1:0] slice_wrq_data [SLICES];
  logic [BE_W-1:0] slice_wrq_be [SLICES];
  logic [SLICES-1:0] slice_wrq_poison;
  logic [SLICES-1:0] slice_crd_rd;
  logic [SLICES-1:0] slice_crd_wr;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [SLICES-1:0] slice_rsp_ready;
  logic [SLICES-1:0] slice_rsp_last;
  logic [HALF_W-1:0] slice_rsp_data [SLICES];
  logic [RRB_INDEX_W-1:0] slice_rsp_index [SLICES];
  logic [TAG_W-1:0] slice_rsp_tag [SLICES];
  logic [SLICES-1:0] slice_rsp_poison;
  logic [SLICES-1:0] slice_cpl_valid;
  logic [SLICES-1:0] slice_cpl_ready;
  logic [TAG_W-1:0] slice_cpl_tag [SLICES];
  logic [SLICES-1:0] slice_cpl_opcode;
  logic [SLICES-1:0] slice_birsp_valid;
  logic [SNOOP_ID_W-1:0] slice_birsp_id [SLICES];
  logic [SLICES-1:0] slice_done_valid;
  logic [SNOOP_ID_W-1:0] slice_done_id [SLICES];
  logic [1:0] slice_evt_ce [SLICES];
  logic [1:0] slice_evt_ue [SLICES];
  logic [SLICES-1:0] slice_evt_crc;
  logic [SLICES-1:0] slice_evt_poison;
  logic [SLICES-1:0] slice_idle;
  logic [SLICES-1:0] slice_bist_done;
  logic [SLICES-1:0] slice_bist_fail;
  logic [SLICE_MACROS-1:0] slice_bist_macro_fail [SLICES];
  logic [SLICES-1:0] slice_flushed;
  logic [SLICES-1:0] flush_done;

  // a channel is flushed once its request and acknowledge are both low after the core reset. The slice
  // reports that from its own registers on its north face (low during its reset), so that the channel pins,
  // which sit on the die's south edge, wire only to their slice
  always_ff @(posedge clk) begin
    if (!core_rst_n[RST_CONTROL]) begin
      flush_done <= '0;
    end else begin
      flush_done <= flush_done | slice_flushed;
    end
  end

  // engine open once the slices are out of reset and every channel is flushed
  logic engine_open;
  logic bist_requested;
  logic bist_closed;

  always_ff @(posedge clk) begin
    if (!core_rst_n[RST_CONTROL]) begin
      engine_open <= 1'b0;
    end else begin
      engine_open <= (&slice_rst_n) & (&flush_done);
    end
  end

  // host input skid buffers
  logic req_valid;
  logic req_take;
  logic req_opcode;
  logic [HOST_ADDR_W-1:0] req_addr;
  logic [TAG_W-1:0] req_tag;
  logic req_empty;

  merc_top_skid #(
    .WIDTH(1 + HOST_ADDR_W + TAG_W)
  ) u_req_skid (
    .clk(clk),
    .rst_n(core_rst_n[RST_HOST_IN]),
    .test_en(scan_en),
    .open(engine_open & ~bist_requested),
    .in_valid(host_req_valid),
    .in_ready(host_req_ready),
    .in_data({host_req_opcode, host_req_addr, host_req_tag}),
    .out_valid(req_valid),
    .out_ready(req_take),
    .out_data({req_opcode, req_addr, req_tag}),
    .empty(req_empty)
  );

  logic rwd_valid;
  logic rwd_take;
  logic [HOST_ADDR_W-1:0] rwd_addr;
  logic [TAG_W-1:0] rwd_tag;
  logic [LINE_W-1:0] rwd_data;
  logic [BE_W-1:0] rwd_be;
  logic rwd_poison;
  logic rwd_empty;

  merc_top_skid #(
    .WIDTH(HOST_ADDR_W + TAG_W + LINE_W + BE_W + 1)
  ) u_rwd_skid (
    .clk(clk),
    .rst_n(core_rst_n[RST_RWD]),
    .test_en(scan_en),
    .open(engine_open & ~bist_closed),
    .in_valid(host_rwd_valid),
    .in_ready(host_rwd_ready),
    .in_data({host_rwd_addr, host_rwd_tag, host_rwd_data, host_rwd_be, host_rwd_poison}),
    .out_valid(rwd_valid),
    .out_ready(rwd_take),
    .out_data({rwd_addr, rwd_tag, rwd_data, rwd_be, rwd_poison}),
    .empty(rwd_empty)
  );

  logic [2:0] birsp_mark;
  logic birsp_valid;
  logic birsp_take;
  logic [SNOOP_ID_W-1:0] birsp_id;
  logic [1:0] birsp_opcode;
  logic [2:0] birsp_seq;
  logic birsp_empty;

  merc_top_skid #(
    .WIDTH(3 + 2 + SNOOP_ID_W),
    .GATED(1'b0)
  ) u_birsp_skid (
    .clk(clk),
    .rst_n(core_rst_n[RST_HOST_IN]),
    .test_en(scan_en),
    .open(engine_open & ~bist_closed),
    .in_valid(host_birsp_valid),
    .in_ready(host_birsp_ready),
    .in_data({birsp_mark, host_birsp_opcode, host_birsp_id}),
    .out_valid(birsp_valid),
    .out_ready(birsp_take),
    .out_data({birsp_seq, birsp_opcode, birsp_id}),
    .empty(birsp_empty)
  );

  // snoop tracker
  logic axi_post;
  logic axi_post_opcode;
  logic axi_post_flush;
  logic [HOST_ADDR_W-1:0] axi_snoop_addr;
  logic snoop_valid;
  logic snoop_take;
  logic [HOST_ADDR_W-1:0] snoop_addr;
  logic snoop_flush;
  logic [SNOOP_ID_W-1:0] snoop_id;
  logic tracker_bisnp_valid;
  logic tracker_bisnp_ready;
  logic [HOST_ADDR_W-1:0] tracker_bisnp_addr;
  logic [SNOOP_ID_W-1:0] tracker_bisnp_id;
  logic tracker_bisnp_opcode;
  logic [SLICES-1:0] birsp_slice_valid;
  logic [SNOOP_ID_W-1:0] birsp_slice_id;
  logic [SNOOP_ID_W:0] snoops_outstanding;
  logic [15:0] snoop_done_count;
  logic [SNOOP_ID_W-1:0] snoop_last_done_id;
  logic [1:0] snoop_last_done_opcode;
  logic [SNOOP_ID_W-1:0] snoop_last_post_id;
  logic birsp_unexpected;
  logic axi_clear_unexpected;
  logic tracker_empty;

  merc_top_snoop u_snoop (
    .clk(clk),
    .rst_n(core_rst_n[RST_SNOOP]),
    .open(engine_open),
    .post(axi_post & axi_sample),
    .post_addr(axi_snoop_addr),
    .post_opcode(axi_post_opcode),
    .post_flush(axi_post_flush),
    .snoop_valid(snoop_valid),
    .snoop_take(snoop_take),
    .snoop_addr(snoop_addr),
    .snoop_flush(snoop_flush),
    .snoop_id(snoop_id),
    .bisnp_valid(tracker_bisnp_valid),
    .bisnp_ready(tracker_bisnp_ready),
    .bisnp_addr(tracker_bisnp_addr),
    .bisnp_id(tracker_bisnp_id),
    .bisnp_opcode(tracker_bisnp_opcode),
    .bisnp_sent(host_bisnp_valid & host_bisnp_ready),
    .bisnp_sent_id(host_bisnp_id),
    .rwd_accept(host_rwd_valid & host_rwd_ready),
    .rwd_sent(rwd_take),
    .birsp_mark(birsp_mark),
    .birsp_valid(birsp_valid),
    .birsp_take(birsp_take),
    .birsp_id(birsp_id),
    .birsp_opcode(birsp_opcode),
    .birsp_seq(birsp_seq),
    .birsp_slice_valid(birsp_slice_valid),
    .birsp_slice_id(birsp_slice_id),
    .snp_done_valid(slice_done_valid),
    .snp_done_id(slice_done_id),
    .outstanding(snoops_outstanding),
    .done_count(snoop_done_count),
    .last_done_id(snoop_last_done_id),
    .last_done_opcode(snoop_last_done_opcode),
    .last_post_id(snoop_last_post_id),
    .unexpected(birsp_unexpected),
    .clear_unexpected(axi_clear_unexpected & axi_sample),
    .empty(tracker_empty)
  );

  logic bisnp_empty;

  merc_top_skid #(
    .WIDTH(HOST_ADDR_W + SNOOP_ID_W + 1)
  ) u_bisnp_skid (
    .clk(clk),
    .rst_n(core_rst_n[RST_HOST_IN]),
    .test_en(scan_en),
    .open(1'b1),
    .in_valid(tracker_bisnp_valid & tracker_bisnp_ready),
    .in_ready(tracker_bisnp_ready),
    .in_data({tracker_bisnp_addr, tracker_bisnp_id, tracker_bisnp_opcode}),
    .out_valid(host_bisnp_valid),
    .out_ready(host_bisnp_ready),
    .out_data({host_bisnp_addr, host_bisnp_id, host_bisnp_opcode}),
    .empty(bisnp_empty)
  );

  // steering
  logic reserve_valid;
  logic [RRB_INDEX_W-1:0] reserve_index;
  logic reserve_take;
  logic credits_home;
  logic [SLICES-1:0] read_valid;
  logic [1:0] read_opcode;
  logic [LINE_ADDR_W-1:0] read_addr;
  logic [TAG_W-1:0] read_tag;
  logic [RRB_INDEX_W-1:0] read_index;
  logic [SLICES-1:0] write_valid;
  logic [LINE_ADDR_W-1:0] write_addr;
  logic [TAG_W-1:0] write_tag;
  logic [LINE_W-1:0] write_data;
  logic [BE_W-1:0] write_be;
  logic write_poison;

  merc_top_steer u_steer (
    .clk(clk),
    .rst_n(core_rst_n[RST_STEER]),
    .req_valid(req_valid),
    .req_take(req_take),
    .req_opcode(req_opcode),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .rwd_valid(rwd_valid),
    .rwd_take(rwd_take),
    .rwd_addr(rwd_addr),
    .rwd_tag(rwd_tag),
    .rwd_data(rwd_data),
    .rwd_be(rwd_be),
    .rwd_poison(rwd_poison),
    .snoop_valid(snoop_valid),
    .snoop_take(snoop_take),
    .snoop_addr(snoop_addr),
    .snoop_flush(snoop_flush),
    .snoop_id(snoop_id),
    .reserve_valid(reserve_valid),
    .reserve_index(reserve_index),
    .reserve_take(reserve_take),
    .crd_rd(slice_crd_rd),
    .crd_wr(slice_crd_wr),
    .credits_home(credits_home),
    .read_valid(read_valid),
    .read_opcode(read_opcode),
    .read_addr(read_addr),
    .read_tag(read_tag),
    .read_index(read_index),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_tag(write_tag),
    .write_data(write_data),
    .write_be(write_be),
    .write_poison(write_poison)
  );

  // broadcast lanes, west half to slices 0 and 1, east half to 2 and 3: steering register,
  // then north-band register
  localparam int READ_LANE_W = 2 + LINE_ADDR_W + TAG_W + RRB_INDEX_W;
  localparam int WRITE_LANE_W = LINE_ADDR_W + TAG_W + LINE_W + BE_W + 1;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0] read_first_valid;
    logic [READ_LANE_W-1:0] read_first_data;
    logic [1:0] read_band_valid;
    logic [READ_LANE_W-1:0] read_band_data;
    logic [1:0] write_first_valid;
    logic [WRITE_LANE_W-1:0] write_first_data;
    logic [1:0] write_band_valid;
    logic [WRITE_LANE_W-1:0] write_band_data;
    logic [1:0] birsp_first_valid;
    logic [SNOOP_ID_W-1:0] birsp_first_id;
    logic [1:0] birsp_band_valid;
    logic [SNOOP_ID_W-1:0] birsp_band_id;

    merc_top_lane #(
      .WIDTH(READ_LANE_W)
    ) u_read_first (
      .clk(clk),
      .rst_n(core_rst_n[RST_LANES + h]),
      .test_en(scan_en),
      .in_valid(read_valid[2*h +: 2]),
      .in_data({read_opcode, read_addr, read_tag, read_index}),
      .out_valid(read_first_valid),
      .out_data(read_first_data)
    );

    merc_top_lane #(
      .WIDTH(READ_LANE_W)
    ) u_read_band (
      .clk(clk),
      .rst_n(core_rst_n[RST_LANES + h]),
      .test_en(scan_en),
      .in_valid(read_first_valid),
      .in_data(read_first_data),
      .out_valid(read_band_valid),
      .out_data(read_band_data)
    );

    merc_top_lane #(
      .WIDTH(WRITE_LANE_W)
    ) u_write_first (
      .clk(clk),
      .rst_n(core_rst_n[RST_LANES + h]),
      .test_en(scan_en),
      .in_valid(write_valid[2*h +: 2]),
      .in_data({write_addr, write_tag, write_data, write_be, write_poison}),
      .out_valid(write_first_valid),
      .out_data(write_first_data)
    );

    merc_top_lane #(
      .WIDTH(WRITE_LANE_W)
    ) u_write_band (
      .clk(clk),
      .rst_n(core_rst_n[RST_LANES + h]),
      .test_en(scan_en),
      .in_valid(write_first_valid),
      .in_data(write_first_data),
      .out_valid(write_band_valid),
      .out_data(write_band_data)
    );

    merc_top_lane #(
      .WIDTH(SNOOP_ID_W),
      .GATED(1'b0)
    ) u_birsp_first (
      .clk(clk),
      .rst_n(core_rst_n[RST_LANES + h]),
      .test_en(scan_en),
      .in_valid(birsp_slice_valid[2*h +: 2]),
      .in_data(birsp_slice_id),
      .out_valid(birsp_first_valid),
      .out_data(birsp_first_id)
    );

    merc_top_lane #(
      .WIDTH(SNOOP_ID_W),
      .GATED(1'b0)
    ) u_birsp_band (
      .clk(clk),
      .rst_n(core_rst_n[RST_LANES + h]),
      .test_en(scan_en),
      .in_valid(birsp_first_valid),
      .in_data(birsp_first_id),
      .out_valid(birsp_band_valid),
      .out_data(birsp_band_id)
    );

    for (genvar p = 0; p < 2; p++) begin : g_pair
      assign slice_req_valid[2*h+p] = read_band_valid[p];
      assign {slice_req_opcode[2*h+p], slice_req_addr[2*h+p], slice_req_tag[2*h+p], slice_req_index[2*h+p]} = read_band_data;
      assign slice_wrq_valid[2*h+p] = write_band_valid[p];
      assign {slice_wrq_addr[2*h+p], slice_wrq_tag[2*h+p], slice_wrq_data[2*h+p], slice_wrq_be[2*h+p], slice_wrq_poison[2*h+p]} = write_band_data;
      assign slice_birsp_valid[2*h+p] = birsp_band_valid[p];
      assign slice_birsp_id[2*h+p] = birsp_band_id;
    end
  end

  // read return and DRS
  logic return_drs_valid;
  logic return_drs_ready;
  logic [TAG_W-1:0] return_drs_tag;
  logic [LINE_W-1:0] return_drs_data;
  logic return_drs_poison;
  logic return_empty;
  logic bist_owns;
  logic bist_we;
  logic bist_re;
  logic [RRB_INDEX_W-1:0] bist_addr;
  logic [63:0] bist_wdata;
  logic [TOP_MACROS*64-1:0] bist_rdata;

  merc_top_return u_return (
    .clk(clk),
    .rst_n(core_rst_n[RST_RETURN]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rsp_valid(slice_rsp_valid),
    .rsp_ready(slice_rsp_ready),
    .rsp_last(slice_rsp_last),
    .rsp_data(slice_rsp_data),
    .rsp_index(slice_rsp_index),
    .rsp_tag(slice_rsp_tag),
    .rsp_poison(slice_rsp_poison),
    .reserve_valid(reserve_valid),
    .reserve_index(reserve_index),
    .reserve_take(reserve_take),
    .drs_valid(return_drs_valid),
    .drs_ready(return_drs_ready),
    .drs_tag(return_drs_tag),
    .drs_data(return_drs_data),
    .drs_poison(return_drs_poison),
    .bist_sel(bist_owns),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .empty(return_empty)
  );

  logic drs_empty;

  merc_top_skid #(
    .WIDTH(TAG_W + LINE_W + 1)
  ) u_drs_skid (
    .clk(clk),
    .rst_n(core_rst_n[RST_HOST_OUT]),
    .test_en(scan_en),
    .open(1'b1),
    .in_valid(return_drs_valid),
    .in_ready(return_drs_ready),
    .in_data({return_drs_tag, return_drs_data, return_drs_poison}),
    .out_valid(host_drs_valid),
    .out_ready(host_drs_ready),
    .out_data({host_drs_tag, host_drs_data, host_drs_poison}),
    .empty(drs_empty)
  );

  // completions and NDR
  logic merge_ndr_valid;
  logic merge_ndr_ready;
  logic [TAG_W-1:0] merge_ndr_tag;
  logic merge_ndr_opcode;
  logic merge_empty;
  logic ndr_empty;

  merc_top_ndr u_ndr (
    .clk(clk),
    .rst_n(core_rst_n[RST_HOST_OUT]),
    .cpl_valid(slice_cpl_valid),
    .cpl_ready(slice_cpl_ready),
    .cpl_tag(slice_cpl_tag),
    .cpl_opcode(slice_cpl_opcode),
    .ndr_valid(merge_ndr_valid),
    .ndr_ready(merge_ndr_ready),
    .ndr_tag(merge_ndr_tag),
    .ndr_opcode(merge_ndr_opcode),
    .empty(merge_empty)
  );

  merc_top_skid #(
    .WIDTH(TAG_W + 1),
    .GATED(1'b0)
  ) u_ndr_skid (
    .clk(clk),
    .rst_n(core_rst_n[RST_HOST_OUT]),
    .test_en(scan_en),
    .open(1'b1),
    .in_valid(merge_ndr_valid & merge_ndr_ready),
    .in_ready(merge_ndr_ready),
    .in_data({merge_ndr_tag, merge_ndr_opcode}),
    .out_valid(host_ndr_valid),
    .out_ready(host_ndr_ready),
    .out_data({host_ndr_tag, host_ndr_opcode}),
    .empty(ndr_empty)
  );

  // AXI4-Lite registers
  logic axi_ecc_check;
  logic axi_crc_check;
  logic [4*SLICES-1:0] axi_clear_error;
  logic axi_bist_start;
  logic bist_busy;
  logic [ALL_MACROS-1:0] bist_macro_fail;
  logic [15:0] error_count [4*SLICES];

  merc_top_axi u_axi (
    .clk(clk_axi),
    .rst_n(axi_rst_n),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_requested(bist_requested),
    .macro_fail(bist_macro_fail),
    .snoops_outstanding(snoops_outstanding),
    .birsp_unexpected(birsp_unexpected),
    .snoop_done_count(snoop_done_count),
    .snoop_last_done_id(snoop_last_done_id),
    .snoop_last_done_opcode(snoop_last_done_opcode),
    .snoop_last_post_id(snoop_last_post_id),
    .error_count(error_count),
    .ecc_check(axi_ecc_check),
    .crc_check(axi_crc_check),
    .snoop_addr(axi_snoop_addr),
    .post(axi_post),
    .post_opcode(axi_post_opcode),
    .post_flush(axi_post_flush),
    .clear_error(axi_clear_error),
    .clear_unexpected(axi_clear_unexpected),
    .bist_start(axi_bist_start)
  );

  // slice configuration, registered in the core domain; CTRL reset values until the AXI stretch ends
  logic ecc_check;
  logic crc_check;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      ecc_check <= 1'b1;
      crc_check <= 1'b1;
    end else begin
      ecc_check <= axi_ecc_check;
      crc_check <= axi_crc_check;
    end
  end

  // error counters
  merc_top_errors u_errors (
    .clk(clk),
    .rst_n(core_rst_n[RST_ERRORS]),
    .evt_ce(slice_evt_ce),
    .evt_ue(slice_evt_ue),
    .evt_crc(slice_evt_crc),
    .evt_poison(slice_evt_poison),
    .clear(axi_clear_error & {(4*SLICES){axi_sample}}),
    .count(error_count)
  );

  // memory BIST
  logic tap_request;
  logic tap_ack;
  logic engine_empty;
  logic slice_bist_start;

  assign engine_empty = credits_home & return_empty & req_empty & rwd_empty & birsp_empty & drs_empty & merge_empty & ndr_empty & bisnp_empty;

  merc_top_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n[RST_BIST]),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .axi_start(axi_bist_start & axi_sample),
    .tap_request(tap_request),
    .tap_ack(tap_ack),
    .tracker_empty(tracker_empty),
    .engine_empty(engine_empty),
    .slice_idle(slice_idle),
    .requested(bist_requested),
    .closed(bist_closed),
    .owns(bist_owns),
    .slice_start(slice_bist_start),
    .slice_done(slice_bist_done),
    .slice_fail(slice_bist_fail),
    .slice_macro_fail(slice_bist_macro_fail),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .macro_fail(bist_macro_fail)
  );

  // TAP
  merc_top_tap #(
    .IDCODE(IDCODE)
  ) u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .rst_n(rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_status({bist_macro_fail, bist_fail, bist_done, bist_busy}),
    .mbist_request(tap_request),
    .mbist_ack(tap_ack)
  );

  // top chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // slice 0
  merc_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .req_valid(slice_req_valid[0]),
    .req_opcode(slice_req_opcode[0]),
    .req_addr(slice_req_addr[0]),
    .req_tag(slice_req_tag[0]),
    .req_index(slice_req_index[0]),
    .wrq_valid(slice_wrq_valid[0]),
    .wrq_addr(slice_wrq_addr[0]),
    .wrq_tag(slice_wrq_tag[0]),
    .wrq_data(slice_wrq_data[0]),
    .wrq_be(slice_wrq_be[0]),
    .wrq_poison(slice_wrq_poison[0]),
    .crd_rd(slice_crd_rd[0]),
    .crd_wr(slice_crd_wr[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_ready(slice_rsp_ready[0]),
    .rsp_last(slice_rsp_last[0]),
    .rsp_data(slice_rsp_data[0]),
    .rsp_index(slice_rsp_index[0]),
    .rsp_tag(slice_rsp_tag[0]),
    .rsp_poison(slice_rsp_poison[0]),
    .cpl_valid(slice_cpl_valid[0]),
    .cpl_ready(slice_cpl_ready[0]),
    .cpl_tag(slice_cpl_tag[0]),
    .cpl_opcode(slice_cpl_opcode[0]),
    .snp_birsp_valid(slice_birsp_valid[0]),
    .snp_birsp_id(slice_birsp_id[0]),
    .snp_done_valid(slice_done_valid[0]),
    .snp_done_id(slice_done_id[0]),
    .csr_ecc_check(ecc_check),
    .csr_crc_check(crc_check),
    .csr_evt_ce(slice_evt_ce[0]),
    .csr_evt_ue(slice_evt_ue[0]),
    .csr_evt_crc(slice_evt_crc[0]),
    .csr_evt_poison(slice_evt_poison[0]),
    .idle(slice_idle[0]),
    .flushed(slice_flushed[0]),
    .ch_cmd_valid(ch0_cmd_valid),
    .ch_cmd_ready(ch0_cmd_ready),
    .ch_cmd_write(ch0_cmd_write),
    .ch_cmd_addr(ch0_cmd_addr),
    .ch_wr_valid(ch0_wr_valid),
    .ch_wr_ready(ch0_wr_ready),
    .ch_wr_data(ch0_wr_data),
    .ch_rd_valid(ch0_rd_valid),
    .ch_rd_data(ch0_rd_data),
    .ch_flush_req(ch0_flush_req),
    .ch_flush_ack(ch0_flush_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .bist_mode(bist_owns),
    .bist_start(slice_bist_start),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0]),
    .bist_macro_fail(slice_bist_macro_fail[0])
  );


  // slice 1
  merc_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .req_valid(slice_req_valid[1]),
    .req_opcode(slice_req_opcode[1]),
    .req_addr(slice_req_addr[1]),
    .req_tag(slice_req_tag[1]),
    .req_index(slice_req_index[1]),
    .wrq_valid(slice_wrq_valid[1]),
    .wrq_addr(slice_wrq_addr[1]),
    .wrq_tag(slice_wrq_tag[1]),
    .wrq_data(slice_wrq_data[1]),
    .wrq_be(slice_wrq_be[1]),
    .wrq_poison(slice_wrq_poison[1]),
    .crd_rd(slice_crd_rd[1]),
    .crd_wr(slice_crd_wr[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_ready(slice_rsp_ready[1]),
    .rsp_last(slice_rsp_last[1]),
    .rsp_data(slice_rsp_data[1]),
    .rsp_index(slice_rsp_index[1]),
    .rsp_tag(slice_rsp_tag[1]),
    .rsp_poison(slice_rsp_poison[1]),
    .cpl_valid(slice_cpl_valid[1]),
    .cpl_ready(slice_cpl_ready[1]),
    .cpl_tag(slice_cpl_tag[1]),
    .cpl_opcode(slice_cpl_opcode[1]),
    .snp_birsp_valid(slice_birsp_valid[1]),
    .snp_birsp_id(slice_birsp_id[1]),
    .snp_done_valid(slice_done_valid[1]),
    .snp_done_id(slice_done_id[1]),
    .csr_ecc_check(ecc_check),
    .csr_crc_check(crc_check),
    .csr_evt_ce(slice_evt_ce[1]),
    .csr_evt_ue(slice_evt_ue[1]),
    .csr_evt_crc(slice_evt_crc[1]),
    .csr_evt_poison(slice_evt_poison[1]),
    .idle(slice_idle[1]),
    .flushed(slice_flushed[1]),
    .ch_cmd_valid(ch1_cmd_valid),
    .ch_cmd_ready(ch1_cmd_ready),
    .ch_cmd_write(ch1_cmd_write),
    .ch_cmd_addr(ch1_cmd_addr),
    .ch_wr_valid(ch1_wr_valid),
    .ch_wr_ready(ch1_wr_ready),
    .ch_wr_data(ch1_wr_data),
    .ch_rd_valid(ch1_rd_valid),
    .ch_rd_data(ch1_rd_data),
    .ch_flush_req(ch1_flush_req),
    .ch_flush_ack(ch1_flush_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .bist_mode(bist_owns),
    .bist_start(slice_bist_start),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1]),
    .bist_macro_fail(slice_bist_macro_fail[1])
  );


  // slice 2
  merc_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .req_valid(slice_req_valid[2]),
    .req_opcode(slice_req_opcode[2]),
    .req_addr(slice_req_addr[2]),
    .req_tag(slice_req_tag[2]),
    .req_index(slice_req_index[2]),
    .wrq_valid(slice_wrq_valid[2]),
    .wrq_addr(slice_wrq_addr[2]),
    .wrq_tag(slice_wrq_tag[2]),
    .wrq_data(slice_wrq_data[2]),
    .wrq_be(slice_wrq_be[2]),
    .wrq_poison(slice_wrq_poison[2]),
    .crd_rd(slice_crd_rd[2]),
    .crd_wr(slice_crd_wr[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_ready(slice_rsp_ready[2]),
    .rsp_last(slice_rsp_last[2]),
    .rsp_data(slice_rsp_data[2]),
    .rsp_index(slice_rsp_index[2]),
    .rsp_tag(slice_rsp_tag[2]),
    .rsp_poison(slice_rsp_poison[2]),
    .cpl_valid(slice_cpl_valid[2]),
    .cpl_ready(slice_cpl_ready[2]),
    .cpl_tag(slice_cpl_tag[2]),
    .cpl_opcode(slice_cpl_opcode[2]),
    .snp_birsp_valid(slice_birsp_valid[2]),
    .snp_birsp_id(slice_birsp_id[2]),
    .snp_done_valid(slice_done_valid[2]),
    .snp_done_id(slice_done_id[2]),
    .csr_ecc_check(ecc_check),
    .csr_crc_check(crc_check),
    .csr_evt_ce(slice_evt_ce[2]),
    .csr_evt_ue(slice_evt_ue[2]),
    .csr_evt_crc(slice_evt_crc[2]),
    .csr_evt_poison(slice_evt_poison[2]),
    .idle(slice_idle[2]),
    .flushed(slice_flushed[2]),
    .ch_cmd_valid(ch2_cmd_valid),
    .ch_cmd_ready(ch2_cmd_ready),
    .ch_cmd_write(ch2_cmd_write),
    .ch_cmd_addr(ch2_cmd_addr),
    .ch_wr_valid(ch2_wr_valid),
    .ch_wr_ready(ch2_wr_ready),
    .ch_wr_data(ch2_wr_data),
    .ch_rd_valid(ch2_rd_valid),
    .ch_rd_data(ch2_rd_data),
    .ch_flush_req(ch2_flush_req),
    .ch_flush_ack(ch2_flush_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .bist_mode(bist_owns),
    .bist_start(slice_bist_start),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2]),
    .bist_macro_fail(slice_bist_macro_fail[2])
  );


  // slice 3
  merc_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .req_valid(slice_req_valid[3]),
    .req_opcode(slice_req_opcode[3]),
    .req_addr(slice_req_addr[3]),
    .req_tag(slice_req_tag[3]),
    .req_index(slice_req_index[3]),
    .wrq_valid(slice_wrq_valid[3]),
    .wrq_addr(slice_wrq_addr[3]),
    .wrq_tag(slice_wrq_tag[3]),
    .wrq_data(slice_wrq_data[3]),
    .wrq_be(slice_wrq_be[3]),
    .wrq_poison(slice_wrq_poison[3]),
    .crd_rd(slice_crd_rd[3]),
    .crd_wr(slice_crd_wr[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_ready(slice_rsp_ready[3]),
    .rsp_last(slice_rsp_last[3]),
    .rsp_data(slice_rsp_data[3]),
    .rsp_index(slice_rsp_index[3]),
    .rsp_tag(slice_rsp_tag[3]),
    .rsp_poison(slice_rsp_poison[3]),
    .cpl_valid(slice_cpl_valid[3]),
    .cpl_ready(slice_cpl_ready[3]),
    .cpl_tag(slice_cpl_tag[3]),
    .cpl_opcode(slice_cpl_opcode[3]),
    .snp_birsp_valid(slice_birsp_valid[3]),
    .snp_birsp_id(slice_birsp_id[3]),
    .snp_done_valid(slice_done_valid[3]),
    .snp_done_id(slice_done_id[3]),
    .csr_ecc_check(ecc_check),
    .csr_crc_check(crc_check),
    .csr_evt_ce(slice_evt_ce[3]),
    .csr_evt_ue(slice_evt_ue[3]),
    .csr_evt_crc(slice_evt_crc[3]),
    .csr_evt_poison(slice_evt_poison[3]),
    .idle(slice_idle[3]),
    .flushed(slice_flushed[3]),
    .ch_cmd_valid(ch3_cmd_valid),
    .ch_cmd_ready(ch3_cmd_ready),
    .ch_cmd_write(ch3_cmd_write),
    .ch_cmd_addr(ch3_cmd_addr),
    .ch_wr_valid(ch3_wr_valid),
    .ch_wr_ready(ch3_wr_ready),
    .ch_wr_data(ch3_wr_data),
    .ch_rd_valid(ch3_rd_valid),
    .ch_rd_data(ch3_rd_data),
    .ch_flush_req(ch3_flush_req),
    .ch_flush_ack(ch3_flush_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .bist_mode(bist_owns),
    .bist_start(slice_bist_start),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3]),
    .bist_macro_fail(slice_bist_macro_fail[3])
  );


endmodule
