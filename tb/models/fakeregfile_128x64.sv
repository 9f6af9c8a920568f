// ============================================================================
// fakeregfile_128x64.sv  Behavioural model of the 128x64 register file
// ============================================================================
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // ---------------------------------------------------------------- read
  // The word is taken before this edge's write lands, so a read and a
  // write of one address return the old word.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= 'x;
  end

  // --------------------------------------------------------------- write
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    else if (wen_in !== 1'b0)
      memory[waddr_in] <= 'x;
  end

endmodule
