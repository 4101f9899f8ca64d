// ============================================================================
// scu_fp_mul.sv
// Binary32 multiply, three stages
// ============================================================================

module scu_fp_mul (
  input  logic        clk,
  input  logic        test_en,
  input  logic [2:0]  load,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam int WIDTH = 48;
  localparam int ROWS  = 13;

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    return first ^ second ^ third;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    return {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
            | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  // Stage k loads only in a cycle in which load[k-1] marks a valid
  // operation at its input, and holds otherwise.
  logic [3:1] stage_clk;

  for (genvar k = 1; k <= 3; k++) begin : g_stage_gate
    scu_clock_gate stage_gate (
      .clk     (clk),
      .en      (load[k-1]),
      .test_en (test_en),
      .gclk    (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: unpack, exponent, Booth rows, four carry-save levels
  // --------------------------------------------------------------------------
  logic        sign_product;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic        zero_product;
  logic        special_nan;
  logic        special_inf;
  logic [9:0]  exponent_base;
  logic [23:0] mant_a;
  logic [26:0] booth_bits;
  logic [ROWS-1:0] booth_neg;
  logic [ROWS-1:0] booth_one;
  logic [ROWS-1:0] booth_two;
  logic [24:0] booth_magnitude [ROWS];
  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  assign sign_product = a[31] ^ b[31];

  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign inf_a  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign nan_a  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  assign zero_product = zero_a | zero_b;
  assign special_nan  = nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
  assign special_inf  = inf_a | inf_b;

  assign exponent_base = 10'(a[30:23]) + 10'(b[30:23]) - 10'd127;

  assign mant_a     = {1'b1, a[22:0]};
  assign booth_bits = {2'b00, 1'b1, b[22:0], 1'b0};

  // Booth radix-4 digits of b
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      booth_neg[i] = booth_bits[2*i+2];
      booth_one[i] = booth_bits[2*i+1] ^ booth_bits[2*i];
      booth_two[i] = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i])
                   | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
    end
  end

  // Partial product rows, biased positive, bias cancelled modulo 2^48
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      booth_magnitude[i] = ({25{booth_one[i]}} & {1'b0, mant_a})
                         | ({25{booth_two[i]}} & {mant_a, 1'b0});
      rows[i] = '0;
      for (int j = 0; j < 25; j++) begin
        if (2*i + j < WIDTH) begin
          rows[i][2*i+j] = booth_magnitude[i][j] ^ booth_neg[i];
        end
      end
      if (i == 0) begin
        rows[i][25] = booth_neg[0];
        rows[i][26] = booth_neg[0];
        rows[i][27] = ~booth_neg[0];
      end else begin
        rows[i][2*i-2] = booth_neg[i-1];
        if (2*i + 25 < WIDTH) begin
          rows[i][2*i+25] = ~booth_neg[i];
        end
        if (2*i + 26 < WIDTH) begin
          rows[i][2*i+26] = 1'b1;
        end
      end
    end
  end

  // Carry-save levels 13 to 9 to 6 to 4 to 3
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g]   = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      level2[2*g]   = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g]   = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  // Stage 1 registers
  logic [WIDTH-1:0] rows_2 [3];
  logic [9:0]       exponent_base_2;
  logic             sign_2;
  logic             zero_2;
  logic             special_nan_2;
  logic             special_inf_2;

  always_ff @(posedge stage_clk[1]) begin
    rows_2          <= level4;
    exponent_base_2 <= exponent_base;
    sign_2          <= sign_product;
    zero_2          <= zero_product;
    special_nan_2   <= special_nan;
    special_inf_2   <= special_inf;
  end

  // --------------------------------------------------------------------------
  // Stage 2: last carry-save level, product adder, exponent limits
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  logic [2:0]       flush_by_step;
  logic [2:0]       overflow_by_step;

  assign product_sum   = csa_sum(rows_2[0], rows_2[1], rows_2[2]);
  assign product_carry = csa_carry(rows_2[0], rows_2[1], rows_2[2]);

  // Step k is the exponent increment from normalization and rounding
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      flush_by_step[k]    = $signed(exponent_base_2) <= -k;
      overflow_by_step[k] = $signed(exponent_base_2) >= 255 - k;
    end
  end

  // Stage 2 registers
  logic [WIDTH-1:0] product_3;
  logic [9:0]       exponent_base_3;
  logic [2:0]       flush_by_step_3;
  logic [2:0]       overflow_by_step_3;
  logic             sign_3;
  logic             zero_3;
  logic             special_nan_3;
  logic             special_inf_3;

  always_ff @(posedge stage_clk[2]) begin
    product_3          <= product_sum + product_carry;
    exponent_base_3    <= exponent_base_2;
    flush_by_step_3    <= flush_by_step;
    overflow_by_step_3 <= overflow_by_step;
    sign_3             <= sign_2;
    zero_3             <= zero_2;
    special_nan_3      <= special_nan_2;
    special_inf_3      <= special_inf_2;
  end

  // --------------------------------------------------------------------------
  // Stage 3: normalize, round, pack
  // --------------------------------------------------------------------------
  logic        high;
  logic [23:0] mantissa;
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic [24:0] rounded;
  logic [1:0]  step;
  logic [9:0]  exponent_final;
  logic [31:0] result;

  assign high      = product_3[47];
  assign mantissa  = high ? product_3[47:24] : product_3[46:23];
  assign round_bit = high ? product_3[23] : product_3[22];
  assign sticky    = (|product_3[21:0]) | (high & product_3[22]);
  assign increment = round_bit & (sticky | mantissa[0]);
  assign rounded   = {1'b0, mantissa} + 25'(increment);

  assign step           = 2'(high) + 2'(rounded[24]);
  assign exponent_final = exponent_base_3 + 10'(step);

  always_comb begin
    if (special_nan_3) begin
      result = 32'h7FC0_0000;
    end else if (special_inf_3) begin
      result = {sign_3, 8'hFF, 23'd0};
    end else if (zero_3 || flush_by_step_3[step]) begin
      result = {sign_3, 31'd0};
    end else if (overflow_by_step_3[step]) begin
      result = {sign_3, 8'hFF, 23'd0};
    end else begin
      result = {sign_3, exponent_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    y <= result;
  end

endmodule
