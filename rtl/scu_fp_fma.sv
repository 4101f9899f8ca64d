// ============================================================================
// scu_fp_fma.sv
// Binary32 fused multiply-add, five stages
// ============================================================================

module scu_fp_fma (
  input  logic        clk,
  input  logic        test_en,
  input  logic [4:0]  load,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);

  // The exact sum is formed in a 76-bit window. Product bit j sits at window
  // bit j + 1, the unshifted addend at bits 74:51, and bit 0 collects addend
  // bits shifted below the product. Bit 75 is the sign of P - C.
  localparam int WINDOW = 76;
  localparam int ROWS   = 13;

  function automatic logic [WINDOW-1:0] csa_sum(
    input logic [WINDOW-1:0] first,
    input logic [WINDOW-1:0] second,
    input logic [WINDOW-1:0] third
  );
    return first ^ second ^ third;
  endfunction

  function automatic logic [WINDOW-1:0] csa_carry(
    input logic [WINDOW-1:0] first,
    input logic [WINDOW-1:0] second,
    input logic [WINDOW-1:0] third
  );
    return {(first[WINDOW-2:0] & second[WINDOW-2:0]) | (first[WINDOW-2:0] & third[WINDOW-2:0])
            | (second[WINDOW-2:0] & third[WINDOW-2:0]), 1'b0};
  endfunction

  // Leading zeros of a 128-bit vector, pairwise tree
  function automatic logic [6:0] leading_zeros(input logic [127:0] value);
    logic [63:0] found;
    logic [6:0]  count [64];
    for (int j = 0; j < 64; j++) begin
      found[j] = value[2*j+1] | value[2*j];
      count[j] = {6'd0, ~value[2*j+1]};
    end
    for (int level = 1; level < 7; level++) begin
      for (int j = 0; j < (64 >> level); j++) begin
        count[j] = found[2*j+1] ? count[2*j+1] : (count[2*j] | 7'(1 << level));
        found[j] = found[2*j+1] | found[2*j];
      end
    end
    return count[0];
  endfunction

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  // Stage k loads only in a cycle in which load[k-1] marks a valid
  // operation at its input, and holds otherwise.
  logic [5:1] stage_clk;

  for (genvar k = 1; k <= 5; k++) begin : g_stage_gate
    scu_clock_gate stage_gate (
      .clk     (clk),
      .en      (load[k-1]),
      .test_en (test_en),
      .gclk    (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: unpack, exponents, Booth rows, two carry-save levels
  // --------------------------------------------------------------------------
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic        sign_product;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic        zero_product;
  logic        inf_product;
  logic        special_nan;
  logic        special_inf;
  logic        special_sign;
  logic        clamp_low;
  logic [10:0] shift_raw;
  logic [6:0]  shift_amount;
  logic [9:0]  exponent_base;
  logic [23:0] mant_a;
  logic [23:0] mant_c;
  logic [26:0] booth_bits;
  logic [ROWS-1:0] booth_neg;
  logic [ROWS-1:0] booth_one;
  logic [ROWS-1:0] booth_two;
  logic [24:0] booth_magnitude [ROWS];
  logic [WINDOW-1:0] rows [ROWS];
  logic [WINDOW-1:0] level1 [9];
  logic [WINDOW-1:0] level2 [6];

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = c[31];
  assign sign_product = sign_a ^ sign_b;

  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign zero_c = (c[30:23] == 8'd0);
  assign inf_a  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign inf_c  = (c[30:23] == 8'hFF) & (c[22:0] == 23'd0);
  assign nan_a  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign nan_c  = (c[30:23] == 8'hFF) & (c[22:0] != 23'd0);

  assign zero_product = zero_a | zero_b;
  assign inf_product  = inf_a | inf_b;

  // Special results
  assign special_nan = nan_a | nan_b | nan_c
                     | (inf_a & zero_b) | (zero_a & inf_b)
                     | (inf_product & inf_c & (sign_product != sign_c));
  assign special_inf  = inf_product | inf_c;
  assign special_sign = inf_product ? sign_product : sign_c;

  // Addend alignment and window exponent
  assign shift_raw = 11'(a[30:23]) + 11'(b[30:23]) - 11'(c[30:23]) - 11'd100;
  assign clamp_low = ~zero_c & (zero_product | $signed(shift_raw) <= 0);

  always_comb begin
    if (clamp_low) begin
      shift_amount = 7'd0;
    end else if ($signed(shift_raw) >= 75) begin
      shift_amount = 7'd75;
    end else begin
      shift_amount = shift_raw[6:0];
    end
  end

  assign exponent_base = clamp_low ? 10'(c[30:23])
                                   : 10'(a[30:23]) + 10'(b[30:23]) - 10'd100;

  // The Booth rows take both significands unmasked. A zero operand clears
  // the product rows at the stage 1 registers instead, beside the carry-save
  // tree rather than ahead of it, so the window then holds c exactly. Cleared
  // rows and rows of a zero multiplicand both sum to 0 modulo 2^76, which is
  // all the later stages read.
  assign mant_a = {1'b1, a[22:0]};
  assign mant_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // Booth radix-4 digits of b
  assign booth_bits = {2'b00, 1'b1, b[22:0], 1'b0};

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      booth_neg[i] = booth_bits[2*i+2];
      booth_one[i] = booth_bits[2*i+1] ^ booth_bits[2*i];
      booth_two[i] = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i])
                   | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
    end
  end

  // Partial product rows. Each row is biased to a positive value, and the
  // bias is cancelled by the constant bits above the rows, modulo 2^76.
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      booth_magnitude[i] = ({25{booth_one[i]}} & {1'b0, mant_a})
                         | ({25{booth_two[i]}} & {mant_a, 1'b0});
      rows[i] = '0;
      rows[i][2*i+1 +: 25] = booth_magnitude[i] ^ {25{booth_neg[i]}};
      if (i == 0) begin
        rows[i][26] = booth_neg[0];
        rows[i][27] = booth_neg[0];
        rows[i][28] = ~booth_neg[0];
      end else begin
        rows[i][2*i-1]  = booth_neg[i-1];
        rows[i][2*i+26] = ~booth_neg[i];
        rows[i][2*i+27] = 1'b1;
      end
      if (i == ROWS - 1) begin
        rows[i][WINDOW-1:52] = '1;
      end
    end
  end

  // Carry-save levels 13 to 9 to 6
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
  end

  // The row biases leave bit 37 of level2[0], bit 43 of level2[2] and bits
  // 75:49 of level2[4] at 1 for every pair of operands. These bits are kept
  // in one flop, nonzero_product_2, instead of one flop each, and are set
  // again at stage 2.
  localparam logic [WINDOW-1:0] BIAS_SET [6] = '{
    WINDOW'(1) << 37,
    '0,
    WINDOW'(1) << 43,
    '0,
    {27'h7FF_FFFF, 49'd0},
    '0
  };

  // Stage 1 registers
  logic [WINDOW-1:0] rows_2 [6];
  logic              nonzero_product_2;
  logic [23:0]       mant_c_2;
  logic [6:0]        shift_amount_2;
  logic [9:0]        exponent_base_2;
  logic              subtract_2;
  logic              sign_product_2;
  logic              zero_sign_2;
  logic              special_nan_2;
  logic              special_inf_2;
  logic              special_sign_2;

  always_ff @(posedge stage_clk[1]) begin
    for (int r = 0; r < 6; r++)
      rows_2[r]       <= level2[r] & ~BIAS_SET[r] & {WINDOW{~zero_product}};
    nonzero_product_2 <= ~zero_product;
    mant_c_2          <= mant_c;
    shift_amount_2    <= shift_amount;
    exponent_base_2   <= exponent_base;
    subtract_2        <= sign_product ^ sign_c;
    sign_product_2    <= sign_product;
    zero_sign_2       <= zero_product & zero_c & sign_product & sign_c;
    special_nan_2     <= special_nan;
    special_inf_2     <= special_inf;
    special_sign_2    <= special_sign;
  end

  // The bits that nonzero_product_2 stands for are set for every operand pair
  always_ff @(posedge clk) begin
    for (int r = 0; r < 6; r++)
      assert ((level2[r] & BIAS_SET[r]) == BIAS_SET[r]);
  end

  // --------------------------------------------------------------------------
  // Stage 2: product rows to two, addend alignment, merge
  // --------------------------------------------------------------------------
  logic [WINDOW-1:0] product_rows [6];
  logic [WINDOW-1:0] level3 [4];
  logic [WINDOW-1:0] level4 [3];
  logic [WINDOW-1:0] product_sum;
  logic [WINDOW-1:0] product_carry;
  logic [98:0]       addend_wide;
  logic [WINDOW-1:0] addend_aligned;
  logic [WINDOW-1:0] addend_window;

  always_comb begin
    for (int r = 0; r < 6; r++)
      product_rows[r] = rows_2[r] | (BIAS_SET[r] & {WINDOW{nonzero_product_2}});

    for (int g = 0; g < 2; g++) begin
      level3[2*g]   = csa_sum(product_rows[3*g], product_rows[3*g+1], product_rows[3*g+2]);
      level3[2*g+1] = csa_carry(product_rows[3*g], product_rows[3*g+1], product_rows[3*g+2]);
    end

    level4[0]     = csa_sum(level3[0], level3[1], level3[2]);
    level4[1]     = csa_carry(level3[0], level3[1], level3[2]);
    level4[2]     = level3[3];
    product_sum   = csa_sum(level4[0], level4[1], level4[2]);
    product_carry = csa_carry(level4[0], level4[1], level4[2]);
  end

  assign addend_wide    = {mant_c_2, 75'd0} >> shift_amount_2;
  assign addend_aligned = {1'b0, addend_wide[98:25], |addend_wide[24:0]};
  assign addend_window  = addend_aligned ^ {WINDOW{subtract_2}};

  // Stage 2 registers
  logic [WINDOW-1:0] sum_3;
  logic [WINDOW-1:0] carry_3;
  logic [9:0]        exponent_base_3;
  logic              subtract_3;
  logic              sign_product_3;
  logic              zero_sign_3;
  logic              special_nan_3;
  logic              special_inf_3;
  logic              special_sign_3;

  always_ff @(posedge stage_clk[2]) begin
    sum_3           <= csa_sum(product_sum, product_carry, addend_window);
    carry_3         <= csa_carry(product_sum, product_carry, addend_window);
    exponent_base_3 <= exponent_base_2;
    subtract_3      <= subtract_2;
    sign_product_3  <= sign_product_2;
    zero_sign_3     <= zero_sign_2;
    special_nan_3   <= special_nan_2;
    special_inf_3   <= special_inf_2;
    special_sign_3  <= special_sign_2;
  end

  // --------------------------------------------------------------------------
  // Stage 3: compound adder, magnitude and sign
  // --------------------------------------------------------------------------
  // Sklansky prefix over the window gives X + Y and X + Y + 1 together. For a
  // subtraction X + Y + 1 is P - C, and X + Y is its one's complement when
  // P - C is negative.
  logic [WINDOW-1:0] prefix_generate;
  logic [WINDOW-1:0] prefix_propagate;
  logic [WINDOW-1:0] half_sum;
  logic [WINDOW-1:0] total;
  logic [WINDOW-1:0] total_plus_one;
  logic              negative;
  logic [74:0]       magnitude;

  always_comb begin
    half_sum         = sum_3 ^ carry_3;
    prefix_generate  = sum_3 & carry_3;
    prefix_propagate = half_sum;
    for (int level = 0; level < 7; level++) begin
      for (int i = WINDOW - 1; i >= 0; i--) begin
        if (((i >> level) & 1) == 1) begin
          prefix_generate[i]  = prefix_generate[i]
                              | (prefix_propagate[i] & prefix_generate[((i >> level) << level) - 1]);
          prefix_propagate[i] = prefix_propagate[i] & prefix_propagate[((i >> level) << level) - 1];
        end
      end
    end
    total[0]          = half_sum[0];
    total_plus_one[0] = ~half_sum[0];
    for (int i = 1; i < WINDOW; i++) begin
      total[i]          = half_sum[i] ^ prefix_generate[i-1];
      total_plus_one[i] = half_sum[i] ^ (prefix_generate[i-1] | prefix_propagate[i-1]);
    end
  end

  assign negative = subtract_3 & total_plus_one[WINDOW-1];

  always_comb begin
    if (!subtract_3) begin
      magnitude = total[74:0];
    end else if (negative) begin
      magnitude = ~total[74:0];
    end else begin
      magnitude = total_plus_one[74:0];
    end
  end

  // Stage 3 registers
  logic [74:0] magnitude_4;
  logic [9:0]  exponent_base_4;
  logic        sign_4;
  logic        zero_sign_4;
  logic        special_nan_4;
  logic        special_inf_4;
  logic        special_sign_4;

  always_ff @(posedge stage_clk[3]) begin
    magnitude_4     <= magnitude;
    exponent_base_4 <= exponent_base_3;
    sign_4          <= sign_product_3 ^ negative;
    zero_sign_4     <= zero_sign_3;
    special_nan_4   <= special_nan_3;
    special_inf_4   <= special_inf_3;
    special_sign_4  <= special_sign_3;
  end

  // --------------------------------------------------------------------------
  // Stage 4: leading zeros and normalization
  // --------------------------------------------------------------------------
  logic [6:0]  zeros;
  logic [74:0] normal;

  assign zeros = leading_zeros({magnitude_4, 1'b1, 52'd0});

  // Shift by the largest step first, because the high count bits settle first
  always_comb begin
    normal = magnitude_4;
    for (int k = 6; k >= 0; k--) begin
      if (zeros[k]) begin
        normal = normal << (1 << k);
      end
    end
  end

  // Stage 4 registers
  logic [74:0] normal_5;
  logic [6:0]  zeros_5;
  logic [9:0]  exponent_base_5;
  logic        sign_5;
  logic        zero_sign_5;
  logic        special_nan_5;
  logic        special_inf_5;
  logic        special_sign_5;

  always_ff @(posedge stage_clk[4]) begin
    normal_5        <= normal;
    zeros_5         <= zeros;
    exponent_base_5 <= exponent_base_4;
    sign_5          <= sign_4;
    zero_sign_5     <= zero_sign_4;
    special_nan_5   <= special_nan_4;
    special_inf_5   <= special_inf_4;
    special_sign_5  <= special_sign_4;
  end

  // --------------------------------------------------------------------------
  // Stage 5: round, exponent, flush and overflow, pack
  // --------------------------------------------------------------------------
  logic        sticky;
  logic        increment;
  logic [24:0] rounded;
  logic        carry_out;
  logic [9:0]  exponent;
  logic [9:0]  exponent_next;
  logic [9:0]  exponent_final;
  logic        flush;
  logic        overflow;
  logic [31:0] result;

  assign sticky    = |normal_5[49:0];
  assign increment = normal_5[50] & (sticky | normal_5[51]);
  assign rounded   = {1'b0, normal_5[74:51]} + 25'(increment);
  assign carry_out = rounded[24];

  assign exponent       = exponent_base_5 - 10'(zeros_5);
  assign exponent_next  = exponent + 10'd1;
  assign exponent_final = carry_out ? exponent_next : exponent;
  assign flush          = $signed(exponent_final) <= 0;
  assign overflow       = $signed(exponent_final) >= 255;

  always_comb begin
    if (special_nan_5) begin
      result = 32'h7FC0_0000;
    end else if (special_inf_5) begin
      result = {special_sign_5, 8'hFF, 23'd0};
    end else if (!normal_5[74]) begin
      result = {zero_sign_5, 31'd0};
    end else if (flush) begin
      result = {sign_5, 31'd0};
    end else if (overflow) begin
      result = {sign_5, 8'hFF, 23'd0};
    end else begin
      result = {sign_5, exponent_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    y <= result;
  end

endmodule
