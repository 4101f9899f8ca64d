// ============================================================================
// scu_clock_gate.sv
// Latch-based clock gate on the ASAP7 ICG cell
// ============================================================================

module scu_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
