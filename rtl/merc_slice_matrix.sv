// Dependency matrix: one row per entry, one column per write-lane entry.
// A row is written in the compare cycle of its request and holds the writes to the same line that must
// merge first. A column clears in the cycle its write merges into the buffer. A snoop's row also takes
// the column of every write to its line that arrives while the snoop is outstanding.
module merc_slice_matrix #(
  parameter int READ_ENTRIES = 16,
  parameter int WRITE_ENTRIES = 8,
  parameter int RD_W = 4,
  parameter int WR_W = 3
) (
  input  logic clk,
  input  logic rst_n,

  // rows written in the compare cycle
  input  logic rd_write,
  input  logic [RD_W-1:0] rd_slot,
  input  logic [WRITE_ENTRIES-1:0] rd_row,
  input  logic wr_write,
  input  logic [WR_W-1:0] wr_slot,
  input  logic [WRITE_ENTRIES-1:0] wr_row,

  // snoop rows that take the arriving write's column
  input  logic [READ_ENTRIES-1:0] gain,

  // columns of writes merging this cycle
  input  logic [WRITE_ENTRIES-1:0] clear,

  output logic [READ_ENTRIES-1:0] rd_clear,
  output logic [WRITE_ENTRIES-1:0] wr_clear
);

  logic [WRITE_ENTRIES-1:0] rd_rows [READ_ENTRIES];
  logic [WRITE_ENTRIES-1:0] wr_rows [WRITE_ENTRIES];
  logic [WRITE_ENTRIES-1:0] arriving;

  assign arriving = wr_write ? WRITE_ENTRIES'(1) << wr_slot : '0;

  for (genvar k = 0; k < READ_ENTRIES; k++) begin : g_read_row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_rows[k] <= '0;
      end else if (rd_write && rd_slot == RD_W'(k)) begin
        rd_rows[k] <= rd_row;
      end else begin
        rd_rows[k] <= (rd_rows[k] & ~clear) | (gain[k] ? arriving : '0);
      end
    end

    assign rd_clear[k] = rd_rows[k] == '0;
  end

  for (genvar j = 0; j < WRITE_ENTRIES; j++) begin : g_write_row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_rows[j] <= '0;
      end else if (wr_write && wr_slot == WR_W'(j)) begin
        wr_rows[j] <= wr_row;
      end else begin
        wr_rows[j] <= wr_rows[j] & ~clear;
      end
    end

    assign wr_clear[j] = wr_rows[j] == '0;
  end

  // The checks start once the reset has been applied: before that the state is unknown, and in the engine
  // the reset input can be known and high before the first reset reaches the slice
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // rule: a new row holds no column that clears in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      ((rd_write ? rd_row : '0) & clear) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      ((wr_write ? wr_row : '0) & clear) == '0);

  // rule: a row written in cycle t is in place from cycle t+1 on
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      rd_write |=> rd_rows[$past(rd_slot)] == $past(rd_row));
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen !== 1'b1)
      wr_write |=> wr_rows[$past(wr_slot)] == $past(wr_row));

endmodule
