// One register stage of a broadcast lane to a pair of slices: a valid per slice and one
// data word, loaded only when either valid is set.
module merc_top_lane #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic [1:0] in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [1:0] out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic load;

  assign load = |in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
    end else begin
      out_valid <= in_valid;
    end
  end

  if (GATED) begin : g_gated
    logic data_clk;

    merc_clock_gate u_gate (
      .clk(clk),
      .en(load),
      .test_en(test_en),
      .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (load) begin
        out_data <= in_data;
      end
    end
  end

endmodule
