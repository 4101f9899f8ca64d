// ============================================================================
// gating_compare.sv
// Gated RTL beside release 1.0, outputs compared
// ============================================================================

// Stands in for the top under the block testbench. The gated design drives
// the ports, and release 1.0 runs beside it on the same inputs.
module gyula_scu (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [9:0]   vtx_index,
  input  logic [127:0] vtx_data,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [63:0]  idx_data,
  output logic         idx_release,

  output logic         rast_valid,
  output logic [159:0] rast_data,
  input  logic         rast_credit,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Both designs
  // --------------------------------------------------------------------------
  logic         base_vtx_ready;
  logic         base_idx_ready;
  logic         base_idx_release;
  logic         base_rast_valid;
  logic [159:0] base_rast_data;
  logic         base_ring_out_valid;
  logic [15:0]  base_ring_out_data;
  logic [15:0]  base_scan_out;

  gated_gyula_scu gated (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_index      (vtx_index),
    .vtx_data       (vtx_data),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_data       (idx_data),
    .idx_release    (idx_release),
    .rast_valid     (rast_valid),
    .rast_data      (rast_data),
    .rast_credit    (rast_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  base_gyula_scu base (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (base_vtx_ready),
    .vtx_index      (vtx_index),
    .vtx_data       (vtx_data),
    .idx_valid      (idx_valid),
    .idx_ready      (base_idx_ready),
    .idx_data       (idx_data),
    .idx_release    (base_idx_release),
    .rast_valid     (base_rast_valid),
    .rast_data      (base_rast_data),
    .rast_credit    (rast_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (base_ring_out_valid),
    .ring_out_data  (base_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (base_scan_out)
  );

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  // Outputs are sampled on the falling edge of their own clock, half a cycle
  // after the testbench drives the inputs.
  longint core_cycles;
  longint ring_cycles;
  longint core_mismatches;
  longint ring_mismatches;
  int     printed;

  initial begin
    core_cycles     = 0;
    ring_cycles     = 0;
    core_mismatches = 0;
    ring_mismatches = 0;
    printed         = 0;
  end

  always @(negedge core_clk) begin
    core_cycles++;
    if ({vtx_ready, idx_ready, idx_release, rast_valid, rast_data, scan_out}
        !== {base_vtx_ready, base_idx_ready, base_idx_release, base_rast_valid, base_rast_data, base_scan_out}) begin
      core_mismatches++;
      if (printed < 20) begin
        printed++;
        $display("GATING MISMATCH core cycle %0d at %0t: vtx_ready %b/%b idx_ready %b/%b idx_release %b/%b rast_valid %b/%b",
                 core_cycles, $time, vtx_ready, base_vtx_ready, idx_ready, base_idx_ready,
                 idx_release, base_idx_release, rast_valid, base_rast_valid);
        $display("  rast_data gated %h", rast_data);
        $display("  rast_data 1.0   %h", base_rast_data);
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_cycles++;
    if ({ring_out_valid, ring_out_data} !== {base_ring_out_valid, base_ring_out_data}) begin
      ring_mismatches++;
      if (printed < 20) begin
        printed++;
        $display("GATING MISMATCH ring cycle %0d at %0t: ring_out %b %h / %b %h", ring_cycles, $time,
                 ring_out_valid, ring_out_data, base_ring_out_valid, base_ring_out_data);
      end
    end
  end

  final begin
    $display("GATING compared %0d core and %0d ring cycles, %0d and %0d mismatches",
             core_cycles, ring_cycles, core_mismatches, ring_mismatches);
    if (core_cycles > 0 && ring_cycles > 0 && core_mismatches == 0 && ring_mismatches == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL");
  end

endmodule
