// TAP register on the kit's flop with asynchronous set and reset, cleared or set by reset_n
module merc_top_tap_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic q_n;

    if (RESET_VALUE[i]) begin : g_set
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(q_n),
        .D(d[i]),
        .RESETN(1'b1),
        .SETN(reset_n),
        .CLK(clk)
      );
    end else begin : g_reset
      DFFASRHQNx1_ASAP7_75t_R u_flop (
        .QN(q_n),
        .D(d[i]),
        .RESETN(reset_n),
        .SETN(1'b1),
        .CLK(clk)
      );
    end

    assign q[i] = ~q_n;
  end

endmodule
