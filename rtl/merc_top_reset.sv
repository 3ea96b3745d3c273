// Reset synchronizers of the core and AXI4-Lite domains, the reset registers of the top's units
// and of the slices, and the AXI reset stretch. The AXI reset is held until three clk_axi edges have passed after the pin
// is released, so a short rst_axi_n pulse during a core reset, while clk_axi is stopped, still
// resets the AXI domain once the clock runs again.
module merc_top_reset
  import merc_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_axi_n,
  input  logic axi_tick,
  output logic core_sync_n,
  output logic [COPIES-1:0] core_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic axi_rst_n
);

  logic axi_sync_n;
  logic [1:0] axi_edges;

  merc_reset_sync u_core_sync (
    .clk(clk),
    .test_mode(test_mode),
    .rst_in_n(rst_n),
    .rst_out_n(core_sync_n)
  );

  merc_reset_sync u_axi_sync (
    .clk(clk),
    .test_mode(test_mode),
    .rst_in_n(rst_axi_n),
    .rst_out_n(axi_sync_n)
  );

  // One register per unit of the top and one per slice, all loaded from the synchronizer, so each
  // copy drives only its own unit across the die. They are equal by design and must stay apart.
  always_ff @(posedge clk) begin
    core_rst_n <= {COPIES{core_sync_n}};
    slice_rst_n <= {SLICES{core_sync_n}};
  end

  // AXI reset stretch
  always_ff @(posedge clk) begin
    if (!axi_sync_n) begin
      axi_edges <= 2'd0;
      axi_rst_n <= 1'b0;
    end else begin
      if (axi_tick && (axi_edges != 2'd3)) begin
        axi_edges <= axi_edges + 2'd1;
      end
      axi_rst_n <= (axi_edges == 2'd3);
    end
  end

endmodule
