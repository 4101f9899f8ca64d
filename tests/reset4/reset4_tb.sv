// ============================================================================
// reset4_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset4_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [9:0]   vtx_index;
  logic [127:0] vtx_data;
  logic         idx_valid;
  logic         idx_ready;
  logic [63:0]  idx_data;
  logic         idx_release;
  logic         rast_valid;
  logic [159:0] rast_data;
  logic         rast_credit;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gyula_scu dut (.*);

  always #0.4545 core_clk = ~core_clk;
  always #2.0 ring_clk = ~ring_clk;

  // Minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES      = 200;

  int errors = 0;
  bit skip_reset;

  task automatic check_known(string when);
    if ($isunknown(vtx_ready))      begin errors++; $display("X on vtx_ready %s at %0t", when, $time); end
    if ($isunknown(idx_ready))      begin errors++; $display("X on idx_ready %s at %0t", when, $time); end
    if ($isunknown(idx_release))    begin errors++; $display("X on idx_release %s at %0t", when, $time); end
    if ($isunknown(rast_valid))     begin errors++; $display("X on rast_valid %s at %0t", when, $time); end
    if ($isunknown(ring_out_valid)) begin errors++; $display("X on ring_out_valid %s at %0t", when, $time); end
    if ($isunknown(scan_out))       begin errors++; $display("X on scan_out %s at %0t", when, $time); end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // Inputs idle, data unknown
    vtx_valid     = 1'b0;
    vtx_index     = 'x;
    vtx_data      = 'x;
    idx_valid     = 1'b0;
    idx_data      = 'x;
    rast_credit   = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    scan_en       = 1'b0;
    scan_in       = 'x;
    core_rst_n    = skip_reset;
    ring_rst_n    = skip_reset;

    // Both resets at their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Control outputs stay known while idle
    repeat (4) @(posedge core_clk);
    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      check_known("after reset");
    end

    if (errors == 0) begin
      $display("RESET4 PASS");
    end else begin
      $display("RESET4 FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
