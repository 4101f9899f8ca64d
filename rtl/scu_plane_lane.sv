// ============================================================================
// scu_plane_lane.sv
// Plane lane, operand select and one multiply-add
// ============================================================================

module scu_plane_lane
  import scu_pkg::*;
#(
  parameter int STEP = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       issue,
  input  logic [3:0][31:0] multiplicand,
  input  logic [3:0][31:0] multiplier,
  input  logic [3:0][31:0] addend,
  output logic [31:0]      result
);

  // Step 0 subtracts, so its multiplier is 1.0 here and its multiplier input
  // is not used. Keeping the constant inside the lane lets the multiplier fold
  // away also where the lane is synthesized as its own module. Operand sets
  // that are equal for every operation fold the same way.
  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic [1:0]  operation;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  assign operation = {issue[3] | issue[2], issue[3] | issue[1]};
  assign operand_a = multiplicand[operation];
  assign operand_b = (STEP == 0) ? ONE : multiplier[operation];
  assign operand_c = addend[operation];

  // Steps 1 and 3 add -0.0, and mul(a, b) is defined as exactly that sum, so
  // these lanes use the multiplier and delay its result to the lane latency.
  // Their addend input is not used.
  if (STEP == 1 || STEP == 3) begin : g_multiply
    logic [31:0] product;
    logic [31:0] product_delay [FMA_LATENCY - MUL_LATENCY];

    scu_fp_mul multiply (
      .clk (clk),
      .a   (operand_a),
      .b   (operand_b),
      .y   (product)
    );

    always_ff @(posedge clk) begin
      product_delay[0] <= product;
      for (int k = 1; k < FMA_LATENCY - MUL_LATENCY; k++) begin
        product_delay[k] <= product_delay[k-1];
      end
    end

    assign result = product_delay[FMA_LATENCY - MUL_LATENCY - 1];
  end else begin : g_fused
    scu_fp_fma fma (
      .clk (clk),
      .a   (operand_a),
      .b   (operand_b),
      .c   (operand_c),
      .y   (result)
    );
  end

  // One operation per cycle
  assert property (@(posedge clk) disable iff (rst) (issue & (issue - 4'd1)) == 4'd0);

endmodule
