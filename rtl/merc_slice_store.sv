// Write data store: one slot per write-lane entry, loaded from the port in the cycle the write arrives
module merc_slice_store
  import merc_pkg::*;
#(
  parameter int SLOTS = 8,
  parameter int SLOT_W = 3
) (
  input  logic clk,
  input  logic scan_en,

  // port side
  input  logic write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [TAG_W-1:0] write_tag,
  input  logic [LINE_W-1:0] write_data,
  input  logic [BE_W-1:0] write_be,
  input  logic write_poison,

  // merge side
  input  logic [SLOT_W-1:0] merge_slot,
  output logic [LINE_W-1:0] merge_data,
  output logic [BE_W-1:0] merge_be,
  output logic merge_poison,

  // completion tags
  output logic [SLOTS-1:0][TAG_W-1:0] tags
);

  logic [LINE_W-1:0] data [SLOTS];
  logic [BE_W-1:0] be [SLOTS];
  logic [SLOTS-1:0] poison;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_gclk;

    merc_clock_gate u_gate (
      .clk(clk),
      .en(write_valid && write_slot == SLOT_W'(s)),
      .test_en(scan_en),
      .gclk(slot_gclk)
    );

    logic [LINE_W-1:0] slot_data;
    logic [BE_W-1:0] slot_be;
    logic slot_poison;
    logic [TAG_W-1:0] slot_tag;

    always_ff @(posedge slot_gclk) begin
      slot_data <= write_data;
      slot_be <= write_be;
      slot_poison <= write_poison;
      slot_tag <= write_tag;
    end

    assign data[s] = slot_data;
    assign be[s] = slot_be;
    assign poison[s] = slot_poison;
    assign tags[s] = slot_tag;
  end

  assign merge_data = data[merge_slot];
  assign merge_be = be[merge_slot];
  assign merge_poison = poison[merge_slot];

endmodule
