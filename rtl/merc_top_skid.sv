// Two-entry skid buffer with registered ready and registered outputs.
// The output register takes the input word when it is empty or being read; otherwise the
// word goes into the skid register and in_ready drops for the next cycle. in_ready stays low
// while open is low, so the port accepts nothing while the logic behind it is in reset.
module merc_top_skid #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic open,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic empty
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic take;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic out_valid_next;
  logic skid_valid_next;

  assign take = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // next state
  always_comb begin
    out_valid_next = out_valid;
    skid_valid_next = skid_valid;
    out_load = 1'b0;
    skid_load = 1'b0;
    if (out_free) begin
      if (skid_valid) begin
        out_load = 1'b1;
        out_valid_next = 1'b1;
        skid_valid_next = 1'b0;
      end else begin
        out_load = take;
        out_valid_next = take;
      end
    end else if (take) begin
      skid_load = 1'b1;
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= open & ~skid_valid_next;
    end
  end

  assign empty = ~out_valid & ~skid_valid;

  // data registers; a held skid word always goes first, so the select is the skid's valid register
  // and out_ready, which comes from the port, reaches only the load enable
  if (GATED) begin : g_gated
    logic out_clk;
    logic skid_clk;

    merc_clock_gate u_out_gate (
      .clk(clk),
      .en(out_load),
      .test_en(test_en),
      .gclk(out_clk)
    );

    merc_clock_gate u_skid_gate (
      .clk(clk),
      .en(skid_load),
      .test_en(test_en),
      .gclk(skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (skid_load) begin
        skid_data <= in_data;
      end
    end
  end

endmodule
