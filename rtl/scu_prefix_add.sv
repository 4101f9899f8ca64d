// ============================================================================
// scu_prefix_add.sv
// Kogge-Stone adder for single-stage wide sums
// ============================================================================

module scu_prefix_add #(
  parameter int WIDTH = 51
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH)
      levels = levels + 1;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] generate_bits  [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << l;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[l+1][i]  = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i-SPAN]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i-SPAN];
      end else begin : g_pass
        assign generate_bits[l+1][i]  = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
