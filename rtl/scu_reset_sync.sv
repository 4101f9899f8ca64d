// ============================================================================
// scu_reset_sync.sv
// Two-flop reset synchronizer, active-high output
// ============================================================================

module scu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;

  // Assertion and release both wait for the clock, so the domain's clock must
  // run while the pin is low.
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst  <= meta;
  end

endmodule
