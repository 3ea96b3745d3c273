// Behavioural model of the fakeregfile_64x64 two-port register file, with the pins of its LEF and Liberty views
module fakeregfile_64x64 (
  input  wire rclk,
  input  wire ren_in,
  input  wire [5:0] raddr_in,
  output reg  [63:0] rdata_out,
  input  wire wclk,
  input  wire wen_in,
  input  wire [5:0] waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  reg fault;
  string pattern;
  string path;
  string part;
  int position;
  int start;
  bit found;

  // +sram_fault=NAME holds bit 0 of word 1 at 1 in every instance whose path holds the dot-separated parts of NAME
  // in order, each within one part of the path. A netlist keeps a flattened block's hierarchy in escaped names,
  // which a flattening step may prefix (u_slice1.\u_u_buffer.u_valid_sram.u_macro for u_slice1.u_buffer.u_valid_sram).
  initial begin
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      fault = 1'b1;
      position = 0;
      start = 0;
      for (int i = 0; i <= pattern.len(); i++) begin
        if (i == pattern.len() || pattern[i] == "." ) begin
          part = pattern.substr(start, i - 1);
          found = 0;
          for (int j = position; j + part.len() <= path.len() && !found; j++) begin
            if (path.substr(j, j + part.len() - 1) == part) begin
              found = 1;
              position = j + part.len();
            end
          end
          if (!found) begin
            fault = 1'b0;
          end
          start = i + 1;
        end
      end
    end
    if (fault) begin
      $display("fakeregfile_64x64 %s: bit 0 of word 1 stuck at 1", path);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {63'd0, fault && (raddr_in == 6'd1)};
    end
  end

endmodule
