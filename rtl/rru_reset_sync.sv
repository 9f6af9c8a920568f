// ============================================================================
// rru_reset_sync.sv  Two-stage reset synchronizer
// ============================================================================
module rru_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic request;

  // In test the reset comes from the scan chains, so the pin is blocked.
  assign request = ~reset_n & ~test_mode;

  rru_sync2 u_sync (
    .clk (clk),
    .d   (request),
    .q   (reset)
  );

endmodule
