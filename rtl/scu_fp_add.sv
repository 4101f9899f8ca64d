// ============================================================================
// scu_fp_add.sv
// Binary32 add, five stages
// ============================================================================

module scu_fp_add (
  input  logic        clk,
  input  logic        test_en,
  input  logic [4:0]  load,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // The sum is formed in a 28-bit window. The larger significand sits at bits
  // 26:3, and bit 0 collects the bits of the smaller one that are shifted
  // below bit 1. Such bits only exist when the exponents differ by 3 or more,
  // and then the rounding point stays at bit 1 or above, so the single bit
  // rounds exactly as the bits it stands for.
  localparam int WINDOW = 28;

  // Leading zeros of a 32-bit vector, pairwise tree
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0] found;
    logic [4:0]  count [16];
    for (int j = 0; j < 16; j++) begin
      found[j] = value[2*j+1] | value[2*j];
      count[j] = {4'd0, ~value[2*j+1]};
    end
    for (int level = 1; level < 5; level++) begin
      for (int j = 0; j < (16 >> level); j++) begin
        count[j] = found[2*j+1] ? count[2*j+1] : (count[2*j] | 5'(1 << level));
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
  // Stage 1: unpack, order by magnitude, exponent difference
  // --------------------------------------------------------------------------
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic        special_nan;
  logic        special_inf;
  logic        special_sign;
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [7:0]  difference_a;
  logic [7:0]  difference_b;
  logic        swap;
  logic [23:0] mant_large;
  logic [23:0] mant_small;
  logic [7:0]  exponent;
  logic        sign;
  logic [7:0]  difference;
  logic [4:0]  shift_amount;

  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign inf_a  = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b  = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign nan_a  = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b  = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);

  // Special results
  assign special_nan  = nan_a | nan_b | (inf_a & inf_b & (a[31] != b[31]));
  assign special_inf  = inf_a | inf_b;
  assign special_sign = inf_a ? a[31] : b[31];

  // Magnitudes order as their bit patterns. Both exponent differences and
  // both significands are formed beside the compare, which then selects.
  assign mant_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mant_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  assign difference_a = a[30:23] - b[30:23];
  assign difference_b = b[30:23] - a[30:23];

  assign swap       = (b[30:0] > a[30:0]);
  assign mant_large = swap ? mant_b : mant_a;
  assign mant_small = swap ? mant_a : mant_b;
  assign exponent   = swap ? b[30:23] : a[30:23];
  assign sign       = swap ? b[31] : a[31];
  assign difference = swap ? difference_b : difference_a;

  // A difference of 31 or more leaves only the sticky bit
  assign shift_amount = (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];

  // Stage 1 registers
  logic [23:0] mant_large_2;
  logic [23:0] mant_small_2;
  logic [4:0]  shift_amount_2;
  logic [7:0]  exponent_2;
  logic        subtract_2;
  logic        sign_2;
  logic        zero_sign_2;
  logic        special_nan_2;
  logic        special_inf_2;
  logic        special_sign_2;

  always_ff @(posedge stage_clk[1]) begin
    mant_large_2   <= mant_large;
    mant_small_2   <= mant_small;
    shift_amount_2 <= shift_amount;
    exponent_2     <= exponent;
    subtract_2     <= a[31] ^ b[31];
    sign_2         <= sign;
    zero_sign_2    <= zero_a & zero_b & a[31] & b[31];
    special_nan_2  <= special_nan;
    special_inf_2  <= special_inf;
    special_sign_2 <= special_sign;
  end

  // --------------------------------------------------------------------------
  // Stage 2: align the smaller significand
  // --------------------------------------------------------------------------
  logic [54:0]       small_wide;
  logic [WINDOW-1:0] small_window;

  assign small_wide   = {mant_small_2, 31'd0} >> shift_amount_2;
  assign small_window = {1'b0, small_wide[54:29], |small_wide[28:0]};

  // Stage 2 registers
  logic [WINDOW-1:0] large_3;
  logic [WINDOW-1:0] small_3;
  logic [7:0]        exponent_3;
  logic              subtract_3;
  logic              sign_3;
  logic              zero_sign_3;
  logic              special_nan_3;
  logic              special_inf_3;
  logic              special_sign_3;

  always_ff @(posedge stage_clk[2]) begin
    large_3        <= {1'b0, mant_large_2, 3'd0};
    small_3        <= small_window;
    exponent_3     <= exponent_2;
    subtract_3     <= subtract_2;
    sign_3         <= sign_2;
    zero_sign_3    <= zero_sign_2;
    special_nan_3  <= special_nan_2;
    special_inf_3  <= special_inf_2;
    special_sign_3 <= special_sign_2;
  end

  // --------------------------------------------------------------------------
  // Stage 3: add or subtract
  // --------------------------------------------------------------------------
  // The larger magnitude comes first, so a difference is never negative
  logic [WINDOW-1:0] total;

  assign total = large_3 + (small_3 ^ {WINDOW{subtract_3}}) + WINDOW'(subtract_3);

  // Stage 3 registers
  logic [WINDOW-1:0] total_4;
  logic [7:0]        exponent_4;
  logic              sign_4;
  logic              zero_sign_4;
  logic              special_nan_4;
  logic              special_inf_4;
  logic              special_sign_4;

  always_ff @(posedge stage_clk[3]) begin
    total_4        <= total;
    exponent_4     <= exponent_3;
    sign_4         <= sign_3;
    zero_sign_4    <= zero_sign_3;
    special_nan_4  <= special_nan_3;
    special_inf_4  <= special_inf_3;
    special_sign_4 <= special_sign_3;
  end

  // --------------------------------------------------------------------------
  // Stage 4: leading zeros, normalization, exponent
  // --------------------------------------------------------------------------
  // The leading one goes to bit 27, one above the larger significand, so the
  // exponent is that of the larger operand plus one less the leading zeros.
  logic [4:0]        zeros;
  logic [WINDOW-1:0] normal;
  logic [9:0]        exponent_normal;

  assign zeros           = leading_zeros({total_4, 1'b1, 3'd0});
  assign normal          = total_4 << zeros;
  assign exponent_normal = 10'(exponent_4) + 10'd1 - 10'(zeros);

  // Stage 4 registers
  logic [WINDOW-1:0] normal_5;
  logic [9:0]        exponent_5;
  logic              sign_5;
  logic              zero_sign_5;
  logic              special_nan_5;
  logic              special_inf_5;
  logic              special_sign_5;

  always_ff @(posedge stage_clk[4]) begin
    normal_5       <= normal;
    exponent_5     <= exponent_normal;
    sign_5         <= sign_4;
    zero_sign_5    <= zero_sign_4;
    special_nan_5  <= special_nan_4;
    special_inf_5  <= special_inf_4;
    special_sign_5 <= special_sign_4;
  end

  // --------------------------------------------------------------------------
  // Stage 5: round, exponent, flush and overflow, pack
  // --------------------------------------------------------------------------
  logic        sticky;
  logic        increment;
  logic [24:0] rounded;
  logic        carry_out;
  logic [9:0]  exponent_next;
  logic [9:0]  exponent_final;
  logic        flush;
  logic        overflow;
  logic [31:0] result;

  assign sticky    = |normal_5[2:0];
  assign increment = normal_5[3] & (sticky | normal_5[4]);
  assign rounded   = {1'b0, normal_5[27:4]} + 25'(increment);
  assign carry_out = rounded[24];

  assign exponent_next  = exponent_5 + 10'd1;
  assign exponent_final = carry_out ? exponent_next : exponent_5;
  assign flush          = $signed(exponent_final) <= 0;
  assign overflow       = $signed(exponent_final) >= 255;

  always_comb begin
    if (special_nan_5) begin
      result = 32'h7FC0_0000;
    end else if (special_inf_5) begin
      result = {special_sign_5, 8'hFF, 23'd0};
    end else if (!normal_5[27]) begin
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
