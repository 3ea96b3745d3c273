// 64 x 64 two-port register file with BIST access and test bypass
module merc_sram_64x64 (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,

  // functional write port
  input  logic we,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // functional read port
  input  logic re,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,

  // BIST port
  input  logic bist_sel,
  input  logic bist_we,
  input  logic bist_re,
  input  logic [5:0] bist_addr,
  input  logic [63:0] bist_wdata
);

  logic write_enable;
  logic [5:0] write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic read_enable;
  logic [5:0] read_addr;
  logic [63:0] macro_rdata;
  logic [63:0] bypass_q;

  // BIST mux, enables off during shift
  assign write_enable = (bist_sel ? bist_we : we) & ~scan_en;
  assign write_addr = bist_sel ? bist_addr : waddr;
  assign write_data = bist_sel ? bist_wdata : wdata;
  assign write_mask = bist_sel ? {64{1'b1}} : wmask;
  assign read_enable = (bist_sel ? bist_re : re) & ~scan_en;
  assign read_addr = bist_sel ? bist_addr : raddr;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(macro_rdata),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

  // test bypass
  always_ff @(posedge clk) begin
    bypass_q <= write_data;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
