// Memory BIST control. A start from the pin (with bist_mode high), from AXI4-Lite or from the
// TAP first closes host_req and snoop posts; host_rwd and host_birsp close once the snoop
// tracker is empty. When every credit is home and the top and the slices are empty, BIST takes
// the macros and the next cycle starts the top controller and the four slice controllers.
// The host ports stay closed until the next core reset.
module merc_top_bist
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start sources
  input  logic bist_mode,
  input  logic bist_start,
  input  logic axi_start,
  input  logic tap_request,
  output logic tap_ack,

  // drain
  input  logic tracker_empty,
  input  logic engine_empty,
  input  logic [SLICES-1:0] slice_idle,
  output logic requested,
  output logic closed,

  // controllers
  output logic owns,
  output logic slice_start,
  input  logic [SLICES-1:0] slice_done,
  input  logic [SLICES-1:0] slice_fail,
  input  logic [SLICE_MACROS-1:0] slice_macro_fail [SLICES],

  output logic bist_we,
  output logic bist_re,
  output logic [RRB_INDEX_W-1:0] bist_addr,
  output logic [63:0] bist_wdata,
  input  logic [TOP_MACROS*64-1:0] bist_rdata,

  // status
  output logic busy,
  output logic done,
  output logic fail,
  output logic [ALL_MACROS-1:0] macro_fail
);

  logic [1:0] pin_sync;
  logic pin_start_q;
  logic tap_sync;
  logic start;
  logic started;
  logic [SLICES-1:0] idle_q;
  logic [SLICES-1:0] done_q;
  logic [SLICES-1:0] fail_q;
  logic [SLICE_MACROS-1:0] macro_fail_q [SLICES];
  logic top_done;
  logic top_fail;
  logic [TOP_MACROS-1:0] top_macro_fail;

  // start sources; during the core reset the edge detectors follow their inputs, so a level
  // already high then is not taken as a start
  merc_sync #(
    .WIDTH(2)
  ) u_pin_sync (
    .clk(clk),
    .d({bist_mode, bist_start}),
    .q(pin_sync)
  );

  merc_sync u_tap_sync (
    .clk(clk),
    .d(tap_request),
    .q(tap_sync)
  );

  always_ff @(posedge clk) begin
    pin_start_q <= pin_sync[0];
    tap_ack <= tap_sync;
  end

  assign start = rst_n & ((pin_sync[1] & pin_sync[0] & ~pin_start_q) | axi_start | (tap_sync & ~tap_ack));

  // drain, then take the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
      closed <= 1'b0;
      owns <= 1'b0;
      started <= 1'b0;
      slice_start <= 1'b0;
    end else begin
      if (start) begin
        requested <= 1'b1;
      end
      if (requested && tracker_empty) begin
        closed <= 1'b1;
      end
      if (closed && engine_empty && (&idle_q)) begin
        owns <= 1'b1;
      end
      started <= owns;
      slice_start <= owns & ~started;
    end
  end

  // slice results
  always_ff @(posedge clk) begin
    macro_fail_q <= slice_macro_fail;
    if (!rst_n) begin
      idle_q <= '0;
      done_q <= '0;
      fail_q <= '0;
    end else begin
      idle_q <= slice_idle;
      done_q <= slice_done;
      fail_q <= slice_fail;
    end
  end

  merc_bist_march #(
    .MACROS(TOP_MACROS),
    .ADDR_W(RRB_INDEX_W)
  ) u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(slice_start),
    .busy(),
    .done(top_done),
    .fail(top_fail),
    .macro_fail(top_macro_fail),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata(bist_rdata)
  );

  // combined status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= top_done & (&done_q);
      fail <= top_fail | (|fail_q);
    end
  end

  // a register, since the TAP reads it through a synchronizer, which takes one signal into each first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= requested & ~done;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_fail
    assign macro_fail[TOP_MACROS + SLICE_MACROS*s +: SLICE_MACROS] = macro_fail_q[s];
  end

  assign macro_fail[TOP_MACROS-1:0] = top_macro_fail;

endmodule
