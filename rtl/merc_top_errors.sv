// Error counters, one per slice and kind (CE, UE, CRC, POISON), 16 bits, saturating. Events
// from the slices and clears from the registers are registered first. A clear restarts the
// counter at the events of that cycle, so no event is lost.
module merc_top_errors
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] evt_ce [SLICES],
  input  logic [1:0] evt_ue [SLICES],
  input  logic [SLICES-1:0] evt_crc,
  input  logic [SLICES-1:0] evt_poison,

  input  logic [4*SLICES-1:0] clear,
  output logic [15:0] count [4*SLICES]
);

  logic [1:0] events [4*SLICES];
  logic [1:0] events_q [4*SLICES];
  logic [4*SLICES-1:0] clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= '0;
    end else begin
      clear_q <= clear;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign events[4*s] = evt_ce[s];
    assign events[4*s+1] = evt_ue[s];
    assign events[4*s+2] = {1'b0, evt_crc[s]};
    assign events[4*s+3] = {1'b0, evt_poison[s]};
  end

  for (genvar k = 0; k < 4*SLICES; k++) begin : g_counter
    logic [16:0] sum;
    logic [15:0] count_next;

    // the clear selects after the adder, so the counter's own path does not wait for it
    assign sum = {1'b0, count[k]} + 17'(events_q[k]);

    always_comb begin
      if (clear_q[k]) begin
        count_next = 16'(events_q[k]);
      end else if (sum[16]) begin
        count_next = 16'hFFFF;
      end else begin
        count_next = sum[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        events_q[k] <= 2'd0;
        count[k] <= 16'd0;
      end else begin
        events_q[k] <= events[k];
        count[k] <= count_next;
      end
    end
  end

endmodule
