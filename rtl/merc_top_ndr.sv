// Completion merge: each slice's cpl_ stream enters a skid buffer, so cpl_ready is registered,
// and a round-robin arbiter passes one completion a cycle towards the NDR register.
module merc_top_ndr
  import merc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [SLICES-1:0] cpl_valid,
  output logic [SLICES-1:0] cpl_ready,
  input  logic [TAG_W-1:0] cpl_tag [SLICES],
  input  logic [SLICES-1:0] cpl_opcode,

  output logic ndr_valid,
  input  logic ndr_ready,
  output logic [TAG_W-1:0] ndr_tag,
  output logic ndr_opcode,

  output logic empty
);

  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0] head_take;
  logic [TAG_W-1:0] head_tag [SLICES];
  logic [SLICES-1:0] head_opcode;
  logic [SLICES-1:0] head_empty;
  logic [SLICES-1:0] grant;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    merc_top_skid #(
      .WIDTH(TAG_W + 1),
      .GATED(1'b0)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(1'b0),
      .open(1'b1),
      .in_valid(cpl_valid[s]),
      .in_ready(cpl_ready[s]),
      .in_data({cpl_opcode[s], cpl_tag[s]}),
      .out_valid(head_valid[s]),
      .out_ready(head_take[s]),
      .out_data({head_opcode[s], head_tag[s]}),
      .empty(head_empty[s])
    );
  end

  merc_top_arbiter #(
    .WIDTH(SLICES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(head_valid),
    .advance(ndr_ready),
    .grant(grant)
  );

  assign head_take = ndr_ready ? grant : '0;
  assign ndr_valid = |head_valid;

  always_comb begin
    ndr_tag = '0;
    ndr_opcode = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        ndr_tag = head_tag[s];
        ndr_opcode = head_opcode[s];
      end
    end
  end

  assign empty = &head_empty;

endmodule
