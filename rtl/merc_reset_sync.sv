// Reset synchronizer with both edges synchronous; test_mode passes the pin through
module merc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_in_n;
    sync_q <= meta_q;
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_q;

endmodule
