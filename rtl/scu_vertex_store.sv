// ============================================================================
// scu_vertex_store.sv
// Vertex write port, four banks and read return
// ============================================================================

module scu_vertex_store
  import scu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [9:0]   vtx_index,
  input  logic [127:0] vtx_data,

  input  logic         rd_en,
  input  logic [9:0]   rd_index,
  output logic [3:0]   bank_claim,
  output logic [127:0] rd_data
);

  localparam int BANKS = 4;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic         port_valid;
  logic         port_ready_seen;
  logic [9:0]   port_index;
  logic [127:0] port_data;
  logic         write_taken;

  always_ff @(posedge clk) begin
    port_valid      <= vtx_valid;
    port_ready_seen <= vtx_ready;
    port_index      <= vtx_index;
    port_data       <= vtx_data;
  end

  // Ready follows the synchronized reset one cycle late. A write taken in the
  // last ready cycle still lands, because the write path carries no reset and
  // the banks keep their contents through a core reset.
  always_ff @(posedge clk) begin
    vtx_ready <= ~rst;
  end

  assign write_taken = port_valid & port_ready_seen;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] write_bank;
  logic [7:0]       write_row;
  logic [127:0]     write_data;
  logic             write_clk;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      write_bank[b] <= write_taken & (port_index[1:0] == 2'(b));
    end
  end

  scu_clock_gate write_gate (
    .clk     (clk),
    .en      (write_taken),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= port_index[9:2];
    write_data <= port_data;
  end

  assign bank_claim = write_bank;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] read_bank;
  logic [127:0]     bank_rdata [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_bank[b] = rd_en & (rd_index[1:0] == 2'(b));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    scu_sram_vertex bank (
      .clk   (clk),
      .ce    (write_bank[b] | read_bank[b]),
      .we    (write_bank[b]),
      .addr  (write_bank[b] ? write_row : rd_index[9:2]),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  // Write priority
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_en && |(read_bank & write_bank)));
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] macro_bank;
  logic             macro_valid;
  logic             near_valid;
  logic [127:0]     near_data;
  logic [127:0]     macro_select;
  logic             near_clk;
  logic             far_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      near_valid  <= 1'b0;
    end else begin
      macro_valid <= rd_en;
      near_valid  <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_bank <= read_bank;
  end

  always_comb begin
    macro_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      macro_select = macro_select | ({128{macro_bank[b]}} & bank_rdata[b]);
    end
  end

  // Read register beside the banks
  scu_clock_gate near_gate (
    .clk     (clk),
    .en      (macro_valid),
    .test_en (scan_en),
    .gclk    (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_data <= macro_select;
  end

  // Distance stage towards the assembler
  scu_clock_gate far_gate (
    .clk     (clk),
    .en      (near_valid),
    .test_en (scan_en),
    .gclk    (far_clk)
  );

  always_ff @(posedge far_clk) begin
    rd_data <= near_data;
  end

endmodule
