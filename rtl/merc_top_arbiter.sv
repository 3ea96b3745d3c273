// Round-robin arbiter: the request after the last grant has priority
module merc_top_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic advance,
  output logic [WIDTH-1:0] grant
);

  localparam int INDEX_W = $clog2(WIDTH);

  logic [INDEX_W-1:0] last;
  logic [INDEX_W-1:0] winner;
  logic found;

  always_comb begin
    found = 1'b0;
    winner = last;
    grant = '0;
    for (int step = 1; step <= WIDTH; step++) begin
      if (!found && request[(int'(last) + step) % WIDTH]) begin
        found = 1'b1;
        winner = INDEX_W'((int'(last) + step) % WIDTH);
      end
    end
    if (found) begin
      grant[winner] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_W'(WIDTH - 1);
    end else if (advance && found) begin
      last <= winner;
    end
  end

endmodule
