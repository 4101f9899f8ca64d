// ============================================================================
// scu_fp_recip.sv
// Binary32 reciprocal, radix-2 SRT, twelve stages
// ============================================================================

module scu_fp_recip (
  input  logic        clk,
  input  logic        test_en,
  input  logic [11:0] load,
  input  logic [31:0] a,
  output logic [31:0] y
);

  // The quotient Q = 2^48 / D of the 24-bit significand D is developed as 25
  // signed digits in carry-save form. The residual has 24 fraction bits and 3
  // integer bits. Digit 1 is always +1 and costs no logic, and the other 24
  // digits are spread over stages 1 to 11 as 3, 3, then 2 per stage.
  localparam int RESIDUAL = 27;
  localparam int DIGITS   = 25;
  localparam int STAGES   = 11;

  typedef struct packed {
    logic [RESIDUAL-1:0] sum;
    logic [RESIDUAL-1:0] carry;
  } residual_t;

  typedef struct packed {
    logic       nan;
    logic       zero_in;
    logic       inf_in;
    logic       power_of_two;
    logic       sign;
    logic       flush_always;
    logic       flush_unless_carry;
    logic [7:0] exponent;
  } control_t;

  function automatic int first_digit(input int stage);
    if (stage == 1) begin
      return 2;
    end else if (stage == 2) begin
      return 5;
    end else begin
      return 2 * stage + 2;
    end
  endfunction

  function automatic int digit_count(input int stage);
    return (stage <= 2) ? 3 : 2;
  endfunction

  // One SRT step. The estimate is 2w truncated to one fraction bit, in halves.
  // Digit +1 subtracts D with the +1 of the two's complement entering the
  // free carry bit 0.
  function automatic residual_t srt_step(
    input  residual_t           residual,
    input  logic [23:0]         divisor,
    output logic                digit_plus,
    output logic                digit_minus
  );
    logic [RESIDUAL-1:0] shifted_sum;
    logic [RESIDUAL-1:0] shifted_carry;
    logic [3:0]          estimate;
    logic [RESIDUAL-1:0] operand;
    residual_t           next;
    shifted_sum   = {residual.sum[RESIDUAL-2:0], 1'b0};
    shifted_carry = {residual.carry[RESIDUAL-2:0], 1'b0};
    estimate      = shifted_sum[RESIDUAL-1 -: 4] + shifted_carry[RESIDUAL-1 -: 4];
    digit_plus    = ~estimate[3];
    digit_minus   = estimate[3] & (estimate != 4'b1111);
    if (digit_plus) begin
      operand = ~{3'b000, divisor};
    end else if (digit_minus) begin
      operand = {3'b000, divisor};
    end else begin
      operand = '0;
    end
    next.sum   = shifted_sum ^ shifted_carry ^ operand;
    next.carry = {(shifted_sum[RESIDUAL-2:0] & shifted_carry[RESIDUAL-2:0])
                  | (shifted_sum[RESIDUAL-2:0] & operand[RESIDUAL-2:0])
                  | (shifted_carry[RESIDUAL-2:0] & operand[RESIDUAL-2:0]), digit_plus};
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1 input: decode and first residual 1 - d
  // --------------------------------------------------------------------------
  control_t    control_in;
  residual_t   residual_in;
  logic [23:0] divisor_in;
  logic [7:0]  exponent_in;

  assign exponent_in = a[30:23];
  assign divisor_in  = {1'b1, a[22:0]};

  assign control_in.nan                = (exponent_in == 8'hFF) & (a[22:0] != 23'd0);
  assign control_in.zero_in            = (exponent_in == 8'd0);
  assign control_in.inf_in             = (exponent_in == 8'hFF) & (a[22:0] == 23'd0);
  assign control_in.power_of_two       = (a[22:0] == 23'd0);
  assign control_in.sign               = a[31];
  assign control_in.flush_always       = (exponent_in >= 8'd254);
  assign control_in.flush_unless_carry = (exponent_in == 8'd253);
  assign control_in.exponent           = 8'd253 - exponent_in;

  assign residual_in.sum   = ~{3'b000, divisor_in};
  assign residual_in.carry = RESIDUAL'(27'h100_0001);

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  // Stage k loads only in a cycle in which load[k-1] marks a valid
  // operation at its input, and holds otherwise.
  logic [12:1] stage_clk;

  for (genvar k = 1; k <= 12; k++) begin : g_stage_gate
    scu_clock_gate stage_gate (
      .clk     (clk),
      .en      (load[k-1]),
      .test_en (test_en),
      .gclk    (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stages 1 to 11: digit recurrence
  // --------------------------------------------------------------------------
  residual_t         residual_q [STAGES+1];
  logic [23:0]       divisor_q  [STAGES+1];
  logic [DIGITS-1:0] plus_q     [STAGES+1];
  logic [DIGITS-1:0] minus_q    [STAGES+1];
  control_t          control_q  [STAGES+1];

  assign residual_q[0] = residual_in;
  assign divisor_q[0]  = divisor_in;
  assign plus_q[0]     = {1'b1, {(DIGITS-1){1'b0}}};
  assign minus_q[0]    = '0;
  assign control_q[0]  = control_in;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    residual_t         residual_next;
    logic [DIGITS-1:0] plus_next;
    logic [DIGITS-1:0] minus_next;

    always_comb begin
      residual_next = residual_q[stage-1];
      plus_next     = plus_q[stage-1];
      minus_next    = minus_q[stage-1];
      for (int step = 0; step < digit_count(stage); step++) begin
        residual_next = srt_step(residual_next, divisor_q[stage-1],
                                 plus_next[DIGITS - first_digit(stage) - step],
                                 minus_next[DIGITS - first_digit(stage) - step]);
      end
    end

    always_ff @(posedge stage_clk[stage]) begin
      residual_q[stage] <= residual_next;
      divisor_q[stage]  <= divisor_q[stage-1];
      plus_q[stage]     <= plus_next;
      minus_q[stage]    <= minus_next;
      control_q[stage]  <= control_q[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 12: remainder sign, quotient, round, pack
  // --------------------------------------------------------------------------
  // Q = plus - minus, less one when the final residual is negative. The
  // quotient is never exact, so rounding to nearest adds the last bit of Q
  // and the result significand is (Q + 1) / 2. A compound adder forms
  // plus - minus and plus - minus + 1 together.
  residual_t           residual_last;
  control_t            control_last;
  logic [RESIDUAL-1:0] remainder;
  logic                remainder_negative;
  logic [DIGITS:0]     plus_wide;
  logic [DIGITS:0]     minus_wide;
  logic [DIGITS:0]     operand_sum;
  logic [DIGITS:0]     operand_carry;
  logic [DIGITS:0]     prefix_generate;
  logic [DIGITS:0]     prefix_propagate;
  logic [DIGITS:0]     half_sum;
  logic [DIGITS:0]     difference;
  logic [DIGITS:0]     difference_plus_one;
  logic [DIGITS:0]     quotient_plus_one;
  logic [24:0]         significand;
  logic [7:0]          exponent_final;
  logic                flush;
  logic [31:0]         result;

  assign residual_last = residual_q[STAGES];
  assign control_last  = control_q[STAGES];

  assign remainder          = residual_last.sum + residual_last.carry;
  assign remainder_negative = remainder[RESIDUAL-1];

  // plus + ~minus + 1 in carry-save form
  assign plus_wide     = {1'b0, plus_q[STAGES]};
  assign minus_wide    = {1'b1, ~minus_q[STAGES]};
  assign operand_sum   = plus_wide ^ minus_wide ^ (DIGITS+1)'(1);
  assign operand_carry = {(plus_wide[DIGITS-1:0] & minus_wide[DIGITS-1:0])
                          | {{(DIGITS-1){1'b0}}, plus_wide[0] | minus_wide[0]}, 1'b0};

  always_comb begin
    half_sum         = operand_sum ^ operand_carry;
    prefix_generate  = operand_sum & operand_carry;
    prefix_propagate = half_sum;
    for (int level = 0; level < 5; level++) begin
      for (int i = DIGITS; i >= 0; i--) begin
        if (((i >> level) & 1) == 1) begin
          prefix_generate[i]  = prefix_generate[i]
                              | (prefix_propagate[i] & prefix_generate[((i >> level) << level) - 1]);
          prefix_propagate[i] = prefix_propagate[i] & prefix_propagate[((i >> level) << level) - 1];
        end
      end
    end
    difference[0]          = half_sum[0];
    difference_plus_one[0] = ~half_sum[0];
    for (int i = 1; i <= DIGITS; i++) begin
      difference[i]          = half_sum[i] ^ prefix_generate[i-1];
      difference_plus_one[i] = half_sum[i] ^ (prefix_generate[i-1] | prefix_propagate[i-1]);
    end
  end

  assign quotient_plus_one = remainder_negative ? difference : difference_plus_one;
  assign significand       = quotient_plus_one[DIGITS:1];

  assign exponent_final = control_last.exponent + 8'(significand[24] | control_last.power_of_two);
  assign flush          = control_last.flush_always
                        | (control_last.flush_unless_carry & ~significand[24] & ~control_last.power_of_two);

  always_comb begin
    if (control_last.nan) begin
      result = 32'h7FC0_0000;
    end else if (control_last.zero_in) begin
      result = {control_last.sign, 8'hFF, 23'd0};
    end else if (control_last.inf_in || flush) begin
      result = {control_last.sign, 31'd0};
    end else if (control_last.power_of_two) begin
      result = {control_last.sign, exponent_final, 23'd0};
    end else begin
      result = {control_last.sign, exponent_final, significand[22:0]};
    end
  end

  always_ff @(posedge stage_clk[12]) begin
    y <= result;
  end

endmodule
