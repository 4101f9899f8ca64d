// ============================================================================
// scu_fp_recip_seq.sv
// Binary32 reciprocal, one quotient bit per cycle
// ============================================================================

module scu_fp_recip_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] a,
  output logic        done,
  output logic [31:0] y
);

  // Restoring division develops Q = floor(2^48 / D) for the 24-bit
  // significand D, one bit per cycle from bit 24 down. The quotient register
  // starts with a marker in bit 0, which reaches bit 25 when all 25 bits are
  // in. The result is loaded, and done pulses, 27 cycles after start. The
  // result holds until the next one is loaded, and a start while busy
  // restarts with the new operand.
  logic [31:0] operand;
  logic [24:0] remainder;
  logic [25:0] quotient;
  logic        busy;

  logic [23:0] divisor;
  logic [25:0] trial;
  logic        fits;
  logic        last;

  assign divisor = {1'b1, operand[22:0]};
  assign trial   = {1'b0, remainder} - {2'b00, divisor};
  assign fits    = !trial[25];
  assign last    = quotient[25];

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start || (busy && !last);
      done <= busy && last && !start;
    end
  end

  // --------------------------------------------------------------------------
  // Recurrence
  // --------------------------------------------------------------------------
  logic operand_clk;
  logic step_clk;

  scu_clock_gate operand_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  scu_clock_gate step_gate (
    .clk     (clk),
    .en      (start || busy),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= a;
  end

  // The recurrence also steps in the cycle that loads the result. Nothing
  // reads it after that before the next start reloads it.
  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= 25'h100_0000;
      quotient  <= 26'd1;
    end else begin
      remainder <= {(fits ? trial[23:0] : remainder[23:0]), 1'b0};
      quotient  <= {quotient[24:0], fits};
    end
  end

  // --------------------------------------------------------------------------
  // Round and pack
  // --------------------------------------------------------------------------
  // Q is never exact unless D is a power of two, so the sticky bit is always
  // set and rounding to nearest adds the last bit: the significand is
  // (Q + 1) / 2. A power of two is exact and handled apart.
  logic [7:0]  exponent_in;
  logic        nan;
  logic        zero_in;
  logic        inf_in;
  logic        power_of_two;
  logic [25:0] rounded;
  logic [24:0] significand;
  logic [7:0]  exponent_out;
  logic        flush;
  logic [31:0] result;

  assign exponent_in  = operand[30:23];
  assign nan          = (exponent_in == 8'hFF) && (operand[22:0] != 23'd0);
  assign zero_in      = (exponent_in == 8'h00);
  assign inf_in       = (exponent_in == 8'hFF) && (operand[22:0] == 23'd0);
  assign power_of_two = (operand[22:0] == 23'd0);

  assign rounded      = {1'b0, quotient[24:0]} + 26'd1;
  assign significand  = rounded[25:1];
  assign exponent_out = 8'd253 - exponent_in + 8'(significand[24] | power_of_two);

  // Results below 2^-126 flush: always for exponents 254 and up, and for 253
  // unless the quotient carries into a new binade
  assign flush = (exponent_in >= 8'd254)
              || ((exponent_in == 8'd253) && !significand[24] && !power_of_two);

  always_comb begin
    if (nan)
      result = 32'h7FC0_0000;
    else if (zero_in)
      result = {operand[31], 8'hFF, 23'd0};
    else if (inf_in || flush)
      result = {operand[31], 31'd0};
    else if (power_of_two)
      result = {operand[31], exponent_out, 23'd0};
    else
      result = {operand[31], exponent_out, significand[22:0]};
  end

  logic result_clk;

  scu_clock_gate result_gate (
    .clk     (clk),
    .en      (busy && last && !start),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    y <= result;
  end

endmodule
