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
  logic [INDEX_W-1:0] lowest;
  logic [INDEX_W-1:0] lowest_after;
  logic found;
  logic found_after;

  // lowest request above the last grant, else the lowest request; every index is a loop constant
  always_comb begin
    found = 1'b0;
    found_after = 1'b0;
    lowest = '0;
    lowest_after = '0;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (request[index]) begin
        found = 1'b1;
        lowest = INDEX_W'(index);
        if (index > int'(last)) begin
          found_after = 1'b1;
          lowest_after = INDEX_W'(index);
        end
      end
    end
  end

  always_comb begin
    winner = last;
    grant = '0;
    if (found_after) begin
      winner = lowest_after;
    end else if (found) begin
      winner = lowest;
    end
    for (int index = 0; index < WIDTH; index++) begin
      grant[index] = found && (winner == INDEX_W'(index));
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
