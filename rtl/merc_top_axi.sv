// AXI4-Lite register slave on clk_axi. AW and W are held in registers in either order and
// the write is carried out once both are there; B then blocks the next write. A read
// registers its address and answers in the next cycle. Commands to the core (snoop post,
// counter and status clears, BIST start) are one-cycle pulses that the core samples on its
// clk_axi edge, and the status read here comes from core registers over timed paths.
module merc_top_axi
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic awvalid,
  output logic awready,
  input  logic [15:0] awaddr,
  input  logic wvalid,
  output logic wready,
  input  logic [31:0] wdata,
  input  logic [3:0] wstrb,
  output logic bvalid,
  input  logic bready,
  output logic [1:0] bresp,
  input  logic arvalid,
  output logic arready,
  input  logic [15:0] araddr,
  output logic rvalid,
  input  logic rready,
  output logic [31:0] rdata,
  output logic [1:0] rresp,

  // core status
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic bist_requested,
  input  logic [ALL_MACROS-1:0] macro_fail,
  input  logic [SNOOP_ID_W:0] snoops_outstanding,
  input  logic birsp_unexpected,
  input  logic [15:0] snoop_done_count,
  input  logic [SNOOP_ID_W-1:0] snoop_last_done_id,
  input  logic [1:0] snoop_last_done_opcode,
  input  logic [SNOOP_ID_W-1:0] snoop_last_post_id,
  input  logic [15:0] error_count [4*SLICES],

  // registers and commands
  output logic ecc_check,
  output logic crc_check,
  output logic [HOST_ADDR_W-1:0] snoop_addr,
  output logic post,
  output logic post_opcode,
  output logic post_flush,
  output logic [4*SLICES-1:0] clear_error,
  output logic clear_unexpected,
  output logic bist_start
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CTRL = 14'h001;
  localparam logic [13:0] ADDR_STATUS = 14'h002;
  localparam logic [13:0] ADDR_SNP_ADDR_LO = 14'h080;
  localparam logic [13:0] ADDR_SNP_ADDR_HI = 14'h081;
  localparam logic [13:0] ADDR_SNP_POST = 14'h082;
  localparam logic [13:0] ADDR_SNP_DONE = 14'h083;
  localparam logic [13:0] ADDR_BIST_CTRL = 14'h0C0;
  localparam logic [13:0] ADDR_BIST_STATUS = 14'h0C1;
  localparam logic [13:0] ADDR_BIST_FAIL_LO = 14'h0C2;
  localparam logic [13:0] ADDR_BIST_FAIL_HI = 14'h0C3;
  localparam logic [31:0] ID_VALUE = 32'h4D45_5243;

  // write channel state
  logic aw_full;
  logic w_full;
  logic [13:0] aw_word;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic write_now;
  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;
  logic [1:0] write_response;

  // read channel state
  logic ar_full;
  logic [13:0] ar_word;
  logic ar_full_next;
  logic rvalid_next;
  logic [31:0] read_value;
  logic [1:0] read_response;

  logic error_write;
  logic [3:0] error_index;
  logic error_read;
  logic [3:0] error_read_index;
  logic snoop_full;

  // write
  assign write_now = aw_full & w_full & ~bvalid;
  assign aw_full_next = (aw_full | (awvalid & awready)) & ~write_now;
  assign w_full_next = (w_full | (wvalid & wready)) & ~write_now;
  assign bvalid_next = write_now | (bvalid & ~bready);

  assign error_write = (aw_word[13:4] == 10'h004);
  assign error_index = aw_word[3:0];

  // a post still in flight to the core counts as outstanding
  assign snoop_full = (snoops_outstanding + (SNOOP_ID_W + 1)'(post)) >= (SNOOP_ID_W + 1)'(SNOOPS);

  always_comb begin
    write_response = SLVERR;
    if (error_write) begin
      write_response = OKAY;
    end
    case (aw_word)
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_SNP_ADDR_LO,
      ADDR_SNP_ADDR_HI,
      ADDR_BIST_CTRL: write_response = OKAY;
      ADDR_SNP_POST: write_response = (snoop_full | bist_requested) ? SLVERR : OKAY;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (awvalid && awready) begin
      aw_word <= awaddr[15:2];
    end
    if (wvalid && wready) begin
      w_data <= wdata;
      w_strb <= wstrb;
    end
    if (write_now) begin
      bresp <= write_response;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      bvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      bvalid <= bvalid_next;
      awready <= ~aw_full_next & ~bvalid_next;
      wready <= ~w_full_next & ~bvalid_next;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_check <= 1'b1;
      crc_check <= 1'b1;
      snoop_addr <= '0;
      post <= 1'b0;
      clear_error <= '0;
      clear_unexpected <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      post <= write_now & (aw_word == ADDR_SNP_POST) & (write_response == OKAY);
      clear_unexpected <= write_now & (aw_word == ADDR_STATUS) & w_strb[1] & w_data[9];
      bist_start <= write_now & (aw_word == ADDR_BIST_CTRL) & w_data[0];
      clear_error <= '0;
      if (write_now && error_write) begin
        clear_error[error_index] <= 1'b1;
      end
      if (write_now && (aw_word == ADDR_CTRL) && w_strb[0]) begin
        ecc_check <= w_data[0];
        crc_check <= w_data[1];
      end
      if (write_now && (aw_word == ADDR_SNP_ADDR_LO)) begin
        for (int b = 0; b < 4; b++) begin
          if (w_strb[b]) begin
            snoop_addr[8*b +: 8] <= w_data[8*b +: 8];
          end
        end
      end
      if (write_now && (aw_word == ADDR_SNP_ADDR_HI)) begin
        if (w_strb[0]) begin
          snoop_addr[39:32] <= w_data[7:0];
        end
        if (w_strb[1]) begin
          snoop_addr[45:40] <= w_data[13:8];
        end
      end
    end
  end

  // the held write data stays in place while the post pulse is out, because wready is low
  // until B has been taken
  assign post_opcode = w_data[0];
  assign post_flush = w_data[1];

  // read
  assign ar_full_next = (ar_full | (arvalid & arready)) & ~(ar_full & ~rvalid);
  assign rvalid_next = (ar_full & ~rvalid) | (rvalid & ~rready);

  assign error_read = (ar_word[13:4] == 10'h004);
  assign error_read_index = ar_word[3:0];

  always_comb begin
    read_value = '0;
    read_response = OKAY;
    case (ar_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, crc_check, ecc_check};
      ADDR_STATUS: read_value = {22'd0, birsp_unexpected, snoops_outstanding, bist_requested, bist_fail, bist_done, bist_busy};
      ADDR_SNP_ADDR_LO: read_value = snoop_addr[31:0];
      ADDR_SNP_ADDR_HI: read_value = {18'd0, snoop_addr[45:32]};
      ADDR_SNP_DONE: read_value = {4'd0, snoop_last_post_id, 2'd0, snoop_last_done_opcode, snoop_last_done_id, snoop_done_count};
      ADDR_BIST_STATUS: read_value = {29'd0, bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL_LO: read_value = macro_fail[31:0];
      ADDR_BIST_FAIL_HI: read_value = {19'd0, macro_fail[ALL_MACROS-1:32]};
      default: read_response = SLVERR;
    endcase
    if (error_read) begin
      read_value = {16'd0, error_count[error_read_index]};
      read_response = OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (arvalid && arready) begin
      ar_word <= araddr[15:2];
    end
    if (ar_full && !rvalid) begin
      rdata <= read_value;
      rresp <= read_response;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      rvalid <= 1'b0;
      arready <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      rvalid <= rvalid_next;
      arready <= ~ar_full_next & ~rvalid_next;
    end
  end

endmodule
