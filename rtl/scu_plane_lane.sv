// ============================================================================
// scu_plane_lane.sv
// Plane lane, operand select and one multiply-add
// ============================================================================

module scu_plane_lane
  import scu_pkg::*;
#(
  parameter int STEP = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [FMA_LATENCY+2:0] issue,
  input  logic [3:1]             issue_next,
  input  logic [3:0][31:0]       multiplicand,
  input  logic [3:0][31:0]       multiplier,
  input  logic [3:0][31:0]       addend,
  output logic [31:0]            result
);

  // Step 0 has no multiplier input and steps 1 and 3 have no addend input.
  // Operand sets that are equal for every operation fold away.
  logic [1:0]  operation;
  logic [1:0]  operation_next;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  assign operation      = {issue[3] | issue[2], issue[3] | issue[1]};
  assign operation_next = {issue_next[3] | issue_next[2], issue_next[3] | issue_next[1]};

  // Stage loads
  // Bit i of issue is high i cycles after operation 0 issued, so stage k
  // of the unit holds an operation while any of bits k to k + 3 is high.
  logic [FMA_LATENCY-1:0] load;

  for (genvar k = 0; k < FMA_LATENCY; k++) begin : g_load
    assign load[k] = |issue[k+3:k];
  end

  // Operand select copies
  // The select is decoded a cycle early into one flop pair per 16 operand
  // bits, so each mux bit is driven straight from a lightly loaded flop. The
  // keep attribute stops synthesis from merging the copies, so each copy
  // stands only in a lane that reads its operand. The copies stay on the
  // free clock, because they have no reset and must read operation 0 at
  // the first issue after reset.
  (* keep *) logic [1:0] select_a_low;
  (* keep *) logic [1:0] select_a_high;

  always_ff @(posedge clk) begin
    select_a_low  <= operation_next;
    select_a_high <= operation_next;
  end

  assign operand_a = {multiplicand[select_a_high][31:16], multiplicand[select_a_low][15:0]};

  if (STEP != 0) begin : g_select_multiplier
    (* keep *) logic [1:0] select_b_low;
    (* keep *) logic [1:0] select_b_high;

    always_ff @(posedge clk) begin
      select_b_low  <= operation_next;
      select_b_high <= operation_next;
    end

    assign operand_b = {multiplier[select_b_high][31:16], multiplier[select_b_low][15:0]};
  end

  if (STEP == 0 || STEP == 2) begin : g_select_addend
    (* keep *) logic [1:0] select_c_low;
    (* keep *) logic [1:0] select_c_high;

    always_ff @(posedge clk) begin
      select_c_low  <= operation_next;
      select_c_high <= operation_next;
    end

    assign operand_c = {addend[select_c_high][31:16], addend[select_c_low][15:0]};
  end

  // Step 0 is fma(a, 1.0, c) and steps 1 and 3 are fma(a, b, -0.0). The
  // adder and the multiplier round those sums exactly as the multiply-add
  // does, so these lanes use them. The adder has the multiply-add latency,
  // and the multiplier's result is delayed to it.
  if (STEP == 0) begin : g_add
    scu_fp_add add (
      .clk     (clk),
      .test_en (scan_en),
      .load    (load),
      .a       (operand_a),
      .b       (operand_c),
      .y       (result)
    );
  end else if (STEP == 1 || STEP == 3) begin : g_multiply
    logic [31:0] product_delay [FMA_LATENCY - MUL_LATENCY + 1];

    scu_fp_mul multiply (
      .clk     (clk),
      .test_en (scan_en),
      .load    (load[MUL_LATENCY-1:0]),
      .a       (operand_a),
      .b       (operand_b),
      .y       (product_delay[0])
    );

    // Product delay, gated as the stages it stands in for
    for (genvar k = 1; k <= FMA_LATENCY - MUL_LATENCY; k++) begin : g_delay
      logic        delay_clk;
      logic [31:0] held;

      scu_clock_gate delay_gate (
        .clk     (clk),
        .en      (load[MUL_LATENCY+k-1]),
        .test_en (scan_en),
        .gclk    (delay_clk)
      );

      always_ff @(posedge delay_clk) begin
        held <= product_delay[k-1];
      end

      assign product_delay[k] = held;
    end

    assign result = product_delay[FMA_LATENCY - MUL_LATENCY];
  end else begin : g_fused
    scu_fp_fma fma (
      .clk     (clk),
      .test_en (scan_en),
      .load    (load),
      .a       (operand_a),
      .b       (operand_b),
      .c       (operand_c),
      .y       (result)
    );
  end

  // One operation per cycle, and the early select matches the issue
  assert property (@(posedge clk) disable iff (rst) (issue[3:0] & (issue[3:0] - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (rst) (issue[3:0] == 4'd0) || (select_a_low == operation));

endmodule
