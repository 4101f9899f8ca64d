// ============================================================================
// scu_fp_cvt.sv
// Signed fixed point to binary32, two stages
// ============================================================================

module scu_fp_cvt #(
  parameter int WIDTH = 25,
  parameter int SCALE = 8
) (
  input  logic             clk,
  input  logic             test_en,
  input  logic [1:0]       load,
  input  logic [WIDTH-1:0] n,
  output logic [31:0]      y
);

  // The normalized magnitude is padded to at least 26 bits, so that the
  // significand, round bit and sticky bit always exist.
  localparam int PADDED        = (WIDTH < 26) ? 26 : WIDTH;
  localparam int EXPONENT_TOP  = WIDTH - 1 - SCALE + 127;
  localparam bit CAN_OVERFLOW  = (EXPONENT_TOP + 1 >= 255);
  localparam bit CAN_FLUSH     = (EXPONENT_TOP - (WIDTH - 1) <= 0);

  // Leading zeros of a 64-bit vector, pairwise tree
  function automatic logic [5:0] leading_zeros(input logic [63:0] value);
    logic [31:0] found;
    logic [5:0]  count [32];
    for (int j = 0; j < 32; j++) begin
      found[j] = value[2*j+1] | value[2*j];
      count[j] = {5'd0, ~value[2*j+1]};
    end
    for (int level = 1; level < 6; level++) begin
      for (int j = 0; j < (32 >> level); j++) begin
        count[j] = found[2*j+1] ? count[2*j+1] : (count[2*j] | 6'(1 << level));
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
  logic [2:1] stage_clk;

  for (genvar k = 1; k <= 2; k++) begin : g_stage_gate
    scu_clock_gate stage_gate (
      .clk     (clk),
      .en      (load[k-1]),
      .test_en (test_en),
      .gclk    (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: magnitude and leading zeros
  // --------------------------------------------------------------------------
  logic             sign;
  logic [WIDTH-1:0] magnitude;
  logic [63:0]      magnitude_padded;
  logic [5:0]       zeros;

  assign sign      = n[WIDTH-1];
  assign magnitude = sign ? WIDTH'(-n) : n;

  always_comb begin
    magnitude_padded = '0;
    magnitude_padded[63 -: WIDTH] = magnitude;
    magnitude_padded[63 - WIDTH] = 1'b1;
  end

  assign zeros = leading_zeros(magnitude_padded);

  // Stage 1 registers
  logic [WIDTH-1:0] magnitude_2;
  logic [5:0]       zeros_2;
  logic             sign_2;

  always_ff @(posedge stage_clk[1]) begin
    magnitude_2 <= magnitude;
    zeros_2     <= zeros;
    sign_2      <= sign;
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalize, round, pack
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0]  normal;
  logic [PADDED-1:0] normal_padded;
  logic              sticky;
  logic              increment;
  logic [24:0]       rounded;
  logic [9:0]        exponent_final;
  logic [31:0]       result;

  always_comb begin
    normal = magnitude_2;
    for (int k = 5; k >= 0; k--) begin
      if (zeros_2[k]) begin
        normal = normal << (1 << k);
      end
    end
    normal_padded = '0;
    normal_padded[PADDED-1 -: WIDTH] = normal;
  end

  assign sticky    = |normal_padded[PADDED-26:0];
  assign increment = normal_padded[PADDED-25] & (sticky | normal_padded[PADDED-24]);
  assign rounded   = {1'b0, normal_padded[PADDED-1 -: 24]} + 25'(increment);

  assign exponent_final = 10'(EXPONENT_TOP) - 10'(zeros_2) + 10'(rounded[24]);

  always_comb begin
    if (!normal_padded[PADDED-1]) begin
      result = 32'd0;
    end else if (CAN_FLUSH && $signed(exponent_final) <= 0) begin
      result = {sign_2, 31'd0};
    end else if (CAN_OVERFLOW && $signed(exponent_final) >= 255) begin
      result = {sign_2, 8'hFF, 23'd0};
    end else begin
      result = {sign_2, exponent_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    y <= result;
  end

endmodule
