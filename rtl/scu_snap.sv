// ============================================================================
// scu_snap.sv
// FP32 to 16.8 fixed point, saturating
// ============================================================================

module scu_snap (
  input  logic [31:0] f,
  output logic [23:0] n
);

  // Value is 1.m x 2^(e - 119) in units of 1/256, so the integer part is the
  // 24-bit significand shifted right by 142 - e. Exponents from 142 up
  // saturate, and exponents below 118 round to zero.
  logic        sign;
  logic [7:0]  exponent;
  logic        is_nan;
  logic        is_large;
  logic        is_small;
  logic [4:0]  shift;
  logic [47:0] shifted;
  logic [23:0] magnitude;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [23:0] result;
  logic [23:0] flipped;
  logic [23:0] flipped_plus_one;

  assign sign     = f[31];
  assign exponent = f[30:23];
  assign is_nan   = (exponent == 8'hFF) && (f[22:0] != 23'd0);
  assign is_large = (exponent >= 8'd142);
  assign is_small = (exponent < 8'd118);
  assign shift    = 5'(8'd142 - exponent);

  assign shifted   = {1'b1, f[22:0], 24'd0} >> shift;
  assign magnitude = shifted[47:24];
  assign round_bit = shifted[23];
  assign sticky    = |shifted[22:0];
  assign round_up  = round_bit && (sticky || magnitude[0]);

  // Rounding and negation share one incrementer: -(m + r) = ~m + (1 - r).
  // The incrementer runs on the shifted significand alone, and the round
  // decision, which waits for the sticky bits, only selects its output.
  assign flipped          = magnitude ^ {24{sign}};
  assign flipped_plus_one = flipped + 24'd1;
  assign result           = (sign ^ round_up) ? flipped_plus_one : flipped;

  always_comb begin
    if (is_nan || is_small)
      n = 24'd0;
    else if (is_large)
      n = sign ? 24'h80_0000 : 24'h7F_FFFF;
    else if (!sign && result[23])
      n = 24'h7F_FFFF;
    else
      n = result;
  end

endmodule
