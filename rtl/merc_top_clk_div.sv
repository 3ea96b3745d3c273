// AXI4-Lite clock: the core clock through a clock gate that opens on every second edge.
// The phase register is held at zero during the core reset, so clk_axi stays low then.
// axi_tick is high in the core cycle that ends with a clk_axi rising edge.
module merc_top_clk_div (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic axi_tick,
  output logic clk_axi
);

  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // scan_en holds the gate open in shift
  merc_clock_gate u_gate (
    .clk(clk),
    .en(phase),
    .test_en(scan_en),
    .gclk(clk_axi)
  );

  assign axi_tick = phase;

endmodule
