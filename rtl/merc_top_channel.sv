// South-edge register stage between one slice and its channel port. Commands and write beats
// pass through skid buffers so that both ready inputs are registered, read beats through one
// register, and the flush handshake through one register each way. flush_done rises once the
// slice has dropped its flush request after the core reset and the controller has dropped ack.
module merc_top_channel
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // slice side
  input  logic slice_cmd_valid,
  output logic slice_cmd_ready,
  input  logic slice_cmd_write,
  input  logic [LINE_ADDR_W-1:0] slice_cmd_addr,
  input  logic slice_wr_valid,
  output logic slice_wr_ready,
  input  logic [BEAT_W-1:0] slice_wr_data,
  output logic slice_rd_valid,
  output logic [BEAT_W-1:0] slice_rd_data,
  input  logic slice_flush_req,
  output logic slice_flush_ack,

  // channel side
  output logic cmd_valid,
  input  logic cmd_ready,
  output logic cmd_write,
  output logic [LINE_ADDR_W-1:0] cmd_addr,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [BEAT_W-1:0] wr_data,
  input  logic rd_valid,
  input  logic [BEAT_W-1:0] rd_data,
  output logic flush_req,
  input  logic flush_ack,

  output logic flush_done,
  output logic empty
);

  logic cmd_empty;
  logic wr_empty;
  logic rd_clk;

  merc_top_skid #(
    .WIDTH(1 + LINE_ADDR_W)
  ) u_cmd (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(scan_en),
    .open(1'b1),
    .in_valid(slice_cmd_valid),
    .in_ready(slice_cmd_ready),
    .in_data({slice_cmd_write, slice_cmd_addr}),
    .out_valid(cmd_valid),
    .out_ready(cmd_ready),
    .out_data({cmd_write, cmd_addr}),
    .empty(cmd_empty)
  );

  merc_top_skid #(
    .WIDTH(BEAT_W)
  ) u_wr (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(scan_en),
    .open(1'b1),
    .in_valid(slice_wr_valid),
    .in_ready(slice_wr_ready),
    .in_data(slice_wr_data),
    .out_valid(wr_valid),
    .out_ready(wr_ready),
    .out_data(wr_data),
    .empty(wr_empty)
  );

  assign empty = cmd_empty & wr_empty;

  // read beats
  merc_clock_gate u_rd_gate (
    .clk(clk),
    .en(rd_valid),
    .test_en(scan_en),
    .gclk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    slice_rd_data <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rd_valid <= 1'b0;
    end else begin
      slice_rd_valid <= rd_valid;
    end
  end

  // flush handshake; the request reads high during the core reset, as the slice drives it then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req <= 1'b1;
      slice_flush_ack <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_req <= slice_flush_req;
      slice_flush_ack <= flush_ack;
      if (!flush_req && !slice_flush_ack) begin
        flush_done <= 1'b1;
      end
    end
  end

endmodule
