// Merge buffer: eight data macros holding line bytes 8m..8m+7 in macro m, one byte-valid macro, and the
// March C- controller that owns all nine through their BIST ports while bist_mode is set.
module merc_slice_buffer
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // data macros
  input  logic data_we,
  input  logic [BUFFER_INDEX_W-1:0] data_waddr,
  input  logic [LINE_W-1:0] data_wdata,
  input  logic [BE_W-1:0] data_wbytes,
  input  logic data_re,
  input  logic [BUFFER_INDEX_W-1:0] data_raddr,
  output logic [LINE_W-1:0] data_rdata,

  // byte-valid macro
  input  logic valid_we,
  input  logic [BUFFER_INDEX_W-1:0] valid_waddr,
  input  logic [BE_W-1:0] valid_wdata,
  input  logic valid_re,
  input  logic [BUFFER_INDEX_W-1:0] valid_raddr,
  output logic [BE_W-1:0] valid_rdata,

  // memory BIST
  input  logic bist_mode,
  input  logic bist_start,
  output logic bist_busy,
  output logic bist_done,
  output logic bist_fail,
  output logic [SLICE_MACROS-1:0] bist_macro_fail
);

  localparam int DATA_MACROS = SLICE_MACROS - 1;

  logic bist_we;
  logic bist_re;
  logic [BUFFER_INDEX_W-1:0] bist_addr;
  logic [63:0] bist_wdata;

  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data
    logic [7:0] bytes;
    logic [63:0] mask;

    assign bytes = data_wbytes[8*m +: 8];

    for (genvar b = 0; b < 8; b++) begin : g_mask
      assign mask[8*b +: 8] = {8{bytes[b]}};
    end

    merc_sram_64x64 u_sram (
      .clk(clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .we(data_we && bytes != 8'd0),
      .waddr(data_waddr),
      .wdata(data_wdata[64*m +: 64]),
      .wmask(mask),
      .re(data_re),
      .raddr(data_raddr),
      .rdata(data_rdata[64*m +: 64]),
      .bist_sel(bist_mode),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  // the byte-valid word is always written whole
  merc_sram_64x64 u_valid_sram (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .we(valid_we),
    .waddr(valid_waddr),
    .wdata(valid_wdata),
    .wmask({64{1'b1}}),
    .re(valid_re),
    .raddr(valid_raddr),
    .rdata(valid_rdata),
    .bist_sel(bist_mode),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  merc_bist_march #(
    .MACROS(SLICE_MACROS),
    .ADDR_W(BUFFER_INDEX_W)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .macro_fail(bist_macro_fail),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata({valid_rdata, data_rdata})
  );

endmodule
