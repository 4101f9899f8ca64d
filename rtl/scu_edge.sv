// ============================================================================
// scu_edge.sv
// Edge coefficients, exact area, facing and cull
// ============================================================================

module scu_edge
  import scu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  div_prim_t   in_prim,

  output logic        out_valid,
  output plane_in_t   out_plane,
  output edge_side_t  out_side,

  output logic        pair_valid,
  output logic        pair_drop,
  output logic        pair_back,
  output logic        pair_first_zero,
  output logic        pair_second_zero
);

  localparam int DIGITS = 13;   // radix-4 digits of a 25-bit multiplier
  localparam int ROWS   = 2 * DIGITS + 2;

  localparam logic [24:0] ONE_PIXEL  = 25'd256;
  localparam logic [24:0] WRAP_PIXEL = 25'h100_0100;   // 256 - 2^24, modulo 2^25

  typedef struct packed {
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] neg;
  } booth_t;

  typedef struct packed {
    prim_mode_t mode;
    logic [1:0] part;
    logic [2:0] edge_mask;
    logic [2:0] vtx_mask;
    logic [2:0] reserve;
    logic       guard_reject;
  } tag_t;

  typedef struct packed {
    logic [31:0] z0;
    logic [31:0] z1;
    logic [31:0] z2;
    logic [31:0] q0;
    logic [31:0] q1;
    logic [31:0] q2;
  } depth_t;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  logic [5:1] valid;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[4:1], in_valid};
  end

  assign out_valid = valid[5];

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  // Stage k registers load only while stage k-1 holds a primitive
  logic [5:2] stage_clk;

  for (genvar k = 2; k <= 5; k++) begin : g_stage_gate
    scu_clock_gate stage_gate (
      .clk     (clk),
      .en      (valid[k-1]),
      .test_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: differences and Booth digits
  // --------------------------------------------------------------------------
  function automatic logic [24:0] difference(input logic [23:0] to, input logic [23:0] from);
    difference = {to[23], to} - {from[23], from};
  endfunction

  // Digit i looks at bits 2i+1, 2i and 2i-1 of the sign-extended multiplier
  function automatic booth_t booth_encode(input logic [24:0] m, input logic negate);
    logic [26:0] bits;
    bits = {m[24], m, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      booth_encode.one[i] = bits[2*i+1] ^ bits[2*i];
      booth_encode.two[i] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i])
                         || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      booth_encode.neg[i] = bits[2*i+2] ^ negate;
    end
  endfunction

  logic [24:0] in_dx1;
  logic [24:0] in_dy1;
  logic [24:0] in_dx2;
  logic [24:0] in_dy2;

  assign in_dx1 = difference(in_prim.v1.x, in_prim.v0.x);
  assign in_dy1 = difference(in_prim.v1.y, in_prim.v0.y);
  assign in_dx2 = difference(in_prim.v2.x, in_prim.v0.x);
  assign in_dy2 = difference(in_prim.v2.y, in_prim.v0.y);

  logic [24:0] s1_dx1;
  logic [24:0] s1_dy1;
  logic [24:0] s1_dx2;
  logic [24:0] s1_dy2;
  booth_t      s1_booth_dy2;
  booth_t      s1_booth_dy1;
  logic        s1_v1_at_v0;
  logic        s1_v2_at_v0;
  logic        s1_x_wrap;
  logic        s1_y_wrap;
  logic [23:0] s1_x0;
  logic [23:0] s1_y0;
  tag_t        s1_tag;
  depth_t      s1_depth;

  // Stage 1 loads only with a primitive and then holds it for the whole
  // pass, because primitives arrive at least four cycles apart. Coefficients,
  // corner position, mode fields and depths are therefore taken from here by
  // the later stages instead of riding along.
  logic input_clk;

  scu_clock_gate input_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    s1_dx1       <= in_dx1;
    s1_dy1       <= in_dy1;
    s1_dx2       <= in_dx2;
    s1_dy2       <= in_dy2;
    s1_booth_dy2 <= booth_encode(in_dy2, 1'b0);
    s1_booth_dy1 <= booth_encode(in_dy1, 1'b1);
    s1_v1_at_v0  <= (in_prim.v1.x == in_prim.v0.x) && (in_prim.v1.y == in_prim.v0.y);
    s1_v2_at_v0  <= (in_prim.v2.x == in_prim.v0.x) && (in_prim.v2.y == in_prim.v0.y);
    s1_x_wrap    <= !in_prim.v0.x[23] && (in_prim.v0.x[22:8] == 15'h7FFF);
    s1_y_wrap    <= !in_prim.v0.y[23] && (in_prim.v0.y[22:8] == 15'h7FFF);
    s1_x0        <= in_prim.v0.x;
    s1_y0        <= in_prim.v0.y;
    s1_tag       <= '{mode:         in_prim.mode,
                      part:         in_prim.part,
                      edge_mask:    in_prim.edge_mask,
                      vtx_mask:     in_prim.vtx_mask,
                      reserve:      in_prim.reserve,
                      guard_reject: in_prim.guard_reject};
    s1_depth     <= '{z0: in_prim.v0.z, z1: in_prim.v1.z, z2: in_prim.v2.z,
                      q0: in_prim.v0.q, q1: in_prim.v1.q, q2: in_prim.v2.q};
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products, coefficients and virtual vertices
  // --------------------------------------------------------------------------
  // A product row holds digit x multiplicand as 26 bits with the sign bit
  // inverted, and every row's -2^25 is gathered into one constant. The +1 of
  // a negative digit goes into the free low bits of the next row.
  function automatic logic [50:0] area_constant();
    logic [50:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++)
      total = total - (51'd1 << (25 + 2 * i));
    return total + total;
  endfunction

  function automatic logic [25:0] product_row(input logic [24:0] a, input logic one,
                                              input logic two, input logic neg);
    logic [25:0] selected;
    logic [25:0] signed_row;
    selected   = one ? {a[24], a} : (two ? {a, 1'b0} : 26'd0);
    signed_row = neg ? ~selected : selected;
    product_row = {~signed_row[25], signed_row[24:0]};
  endfunction

  logic [ROWS-1:0][50:0] rows;

  always_comb begin
    rows = '0;
    for (int i = 0; i < DIGITS; i++) begin
      rows[i][2*i +: 26] = product_row(s1_dx1, s1_booth_dy2.one[i], s1_booth_dy2.two[i],
                                       s1_booth_dy2.neg[i]);
      rows[DIGITS+i][2*i +: 26] = product_row(s1_dx2, s1_booth_dy1.one[i], s1_booth_dy1.two[i],
                                              s1_booth_dy1.neg[i]);
      if (i > 0) begin
        rows[i][2*i-2]        = s1_booth_dy2.neg[i-1];
        rows[DIGITS+i][2*i-2] = s1_booth_dy1.neg[i-1];
      end
    end
    rows[2*DIGITS]           = area_constant();
    rows[2*DIGITS][2*DIGITS-2]   = s1_booth_dy2.neg[DIGITS-1];
    rows[2*DIGITS+1][2*DIGITS-2] = s1_booth_dy1.neg[DIGITS-1];
  end

  logic [50:0] tree_sum;
  logic [50:0] tree_carry;

  scu_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (51)
  ) u_area_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Major axis of each edge from v0
  function automatic logic [24:0] magnitude(input logic [24:0] v);
    magnitude = v[24] ? -v : v;
  endfunction

  function automatic logic [50:0] widen(input logic [24:0] v);
    widen = {{26{v[24]}}, v};
  endfunction

  // A virtual vertex one pixel away wraps to 24 bits like any coordinate,
  // so its difference from v0 is 256 - 2^24 where v0 lies within one pixel
  // of the positive limit.
  logic        s1_x_major1;
  logic        s1_x_major2;
  logic        s1_is_line;
  logic        s1_is_point;
  logic [24:0] step_x;
  logic [24:0] step_y;
  logic [50:0] point_area;

  assign s1_x_major1 = magnitude(s1_dx1) >= magnitude(s1_dy1);
  assign s1_x_major2 = magnitude(s1_dx2) >= magnitude(s1_dy2);
  assign s1_is_line  = (s1_tag.mode.kind == KIND_LINE);
  assign s1_is_point = (s1_tag.mode.kind == KIND_POINT);
  assign step_x      = s1_x_wrap ? WRAP_PIXEL : ONE_PIXEL;
  assign step_y      = s1_y_wrap ? WRAP_PIXEL : ONE_PIXEL;

  always_comb begin
    case ({s1_x_wrap, s1_y_wrap})
      2'b00:   point_area = 51'd65536;
      2'b11:   point_area = 51'd65536 - (51'd1 << 33) + (51'd1 << 48);
      default: point_area = 51'd65536 - (51'd1 << 32);
    endcase
  end

  // Record coefficients, of the virtual triangle for lines and points
  logic [24:0] next_a0;
  logic [24:0] next_b0;
  logic [24:0] next_a1;
  logic [24:0] next_b1;
  logic [24:0] next_a2;
  logic [24:0] next_b2;

  always_comb begin
    next_a0 = -s1_dy1;
    next_b0 = s1_dx1;
    next_a1 = s1_dy1 - s1_dy2;
    next_b1 = s1_dx2 - s1_dx1;
    next_a2 = s1_dy2;
    next_b2 = -s1_dx2;

    if (s1_is_point) begin
      next_a0 = 25'd0;
      next_b0 = step_x;
      next_a1 = -step_y;
      next_b1 = -step_x;
      next_a2 = step_y;
      next_b2 = 25'd0;
    end else if (s1_is_line && s1_x_major1) begin
      next_a1 = s1_dy1 - step_y;
      next_b1 = -s1_dx1;
      next_a2 = step_y;
      next_b2 = 25'd0;
    end else if (s1_is_line) begin
      next_a1 = s1_dy1;
      next_b1 = step_x - s1_dx1;
      next_a2 = 25'd0;
      next_b2 = -step_x;
    end
  end

  // Plane operands. The primary set is the record's triangle. The alternate
  // set is the line or point that a zero-area part uses in point mode, and
  // is chosen only once the area is known.
  function automatic logic [50:0] apex_area(input logic [24:0] dx, input logic [24:0] dy,
                                            input logic x_major, input logic x_wrap,
                                            input logic y_wrap);
    if (x_major)
      apex_area = (widen(dx) << 8) - (y_wrap ? (widen(dx) << 24) : 51'd0);
    else
      apex_area = (x_wrap ? (widen(dy) << 24) : 51'd0) - (widen(dy) << 8);
  endfunction

  logic [24:0] line1_dx2;
  logic [24:0] line1_dy2;
  logic [50:0] line1_area;
  logic [24:0] line2_dx2;
  logic [24:0] line2_dy2;
  logic [50:0] line2_area;

  assign line1_dx2  = s1_x_major1 ? 25'd0 : step_x;
  assign line1_dy2  = s1_x_major1 ? step_y : 25'd0;
  assign line1_area = apex_area(s1_dx1, s1_dy1, s1_x_major1, s1_x_wrap, s1_y_wrap);
  assign line2_dx2  = s1_x_major2 ? 25'd0 : step_x;
  assign line2_dy2  = s1_x_major2 ? step_y : 25'd0;
  assign line2_area = apex_area(s1_dx2, s1_dy2, s1_x_major2, s1_x_wrap, s1_y_wrap);

  // Stage 2 registers: the area in carry-save form, the virtual areas and
  // the choices that the plane operands need
  logic [50:0] s2_sum;
  logic [50:0] s2_carry;
  logic [50:0] s2_virtual_area;
  logic        s2_virtual_zero;
  logic        s2_virtual;
  logic [50:0] s2_alt_area;
  logic        s2_alt_use;

  always_ff @(posedge stage_clk[2]) begin
    s2_sum          <= tree_sum;
    s2_carry        <= tree_carry;
    s2_virtual      <= s1_is_point || s1_is_line;
    s2_virtual_zero <= s1_is_line && (s1_dx1 == 25'd0) && (s1_dy1 == 25'd0);
    s2_virtual_area <= s1_is_point ? point_area : line1_area;
    s2_alt_use      <= (s1_tag.mode.kind == KIND_TRI) && (s1_tag.mode.poly_mode == POLY_POINT)
                    && (s1_tag.part != PART_WHOLE);
    if (!s1_v1_at_v0)
      s2_alt_area <= line1_area;
    else if (!s1_v2_at_v0)
      s2_alt_area <= line2_area;
    else
      s2_alt_area <= point_area;
  end

  // --------------------------------------------------------------------------
  // Stage 3: area and conversion operands
  // --------------------------------------------------------------------------
  // Primary plane operands are the record's triangle. The alternate set is
  // the line or point that a zero-area part uses in point mode: the line to
  // v1, else the line to v2, else a point. Both come straight from stage 1.
  logic [24:0] primary_dx1;
  logic [24:0] primary_dy1;
  logic [24:0] primary_dx2;
  logic [24:0] primary_dy2;
  logic [24:0] alt_dx1;
  logic [24:0] alt_dy1;
  logic [24:0] alt_dx2;
  logic [24:0] alt_dy2;

  always_comb begin
    primary_dx1 = s1_is_point ? step_x : s1_dx1;
    primary_dy1 = s1_is_point ? 25'd0  : s1_dy1;
    if (s1_is_point) begin
      primary_dx2 = 25'd0;
      primary_dy2 = step_y;
    end else if (s1_is_line) begin
      primary_dx2 = line1_dx2;
      primary_dy2 = line1_dy2;
    end else begin
      primary_dx2 = s1_dx2;
      primary_dy2 = s1_dy2;
    end

    if (!s1_v1_at_v0) begin
      alt_dx1 = s1_dx1;
      alt_dy1 = s1_dy1;
      alt_dx2 = line1_dx2;
      alt_dy2 = line1_dy2;
    end else if (!s1_v2_at_v0) begin
      alt_dx1 = s1_dx2;
      alt_dy1 = s1_dy2;
      alt_dx2 = line2_dx2;
      alt_dy2 = line2_dy2;
    end else begin
      alt_dx1 = step_x;
      alt_dy1 = 25'd0;
      alt_dx2 = 25'd0;
      alt_dy2 = step_y;
    end
  end

  // Kogge-Stone sum, written here rather than as a submodule so that the
  // mapper sees the whole stage and keeps the prefix tree shallow
  function automatic logic [51:0] prefix_sum(input logic [51:0] a, input logic [51:0] b);
    logic [51:0] generate_bits;
    logic [51:0] propagate_bits;
    logic [51:0] half_sum;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < 52; span = span * 2) begin
      for (int i = 51; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    prefix_sum = half_sum ^ {generate_bits[50:0], 1'b0};
  endfunction

  logic [50:0] triangle_area;
  logic [50:0] record_area;
  logic        record_zero;
  logic        alternate;

  // The zero test works on the carry-save pair, beside the adder, because
  // the alternate operands must be chosen in this same cycle.
  logic triangle_zero;

  assign triangle_area = 51'(prefix_sum({1'b0, s2_sum}, {1'b0, s2_carry}));
  assign triangle_zero = ((s2_sum ^ s2_carry) == {(s2_sum[49:0] | s2_carry[49:0]), 1'b0});
  assign record_area   = s2_virtual ? s2_virtual_area : triangle_area;
  assign record_zero   = s2_virtual ? s2_virtual_zero : triangle_zero;
  assign alternate     = s2_alt_use && record_zero;

  logic [24:0] s3_dx1;
  logic [24:0] s3_dy1;
  logic [24:0] s3_dx2;
  logic [24:0] s3_dy2;
  logic [50:0] s3_plane_area;
  logic [50:0] s3_area;
  logic        s3_zero;
  logic        s3_alternate;

  always_ff @(posedge stage_clk[3]) begin
    s3_dx1        <= alternate ? alt_dx1     : primary_dx1;
    s3_dy1        <= alternate ? alt_dy1     : primary_dy1;
    s3_dx2        <= alternate ? alt_dx2     : primary_dx2;
    s3_dy2        <= alternate ? alt_dy2     : primary_dy2;
    s3_plane_area <= alternate ? s2_alt_area : record_area;
    s3_area       <= record_area;
    s3_zero       <= record_zero;
    s3_alternate  <= alternate;
  end

  // --------------------------------------------------------------------------
  // Stages 4 and 5: conversion
  // --------------------------------------------------------------------------
  scu_fp_cvt #(.WIDTH(25), .SCALE(8)) u_cvt_dx1 (
    .clk     (clk),
    .test_en (scan_en),
    .load    (valid[4:3]),
    .n       (s3_dx1),
    .y       (out_plane.dx1)
  );

  scu_fp_cvt #(.WIDTH(25), .SCALE(8)) u_cvt_dy1 (
    .clk     (clk),
    .test_en (scan_en),
    .load    (valid[4:3]),
    .n       (s3_dy1),
    .y       (out_plane.dy1)
  );

  scu_fp_cvt #(.WIDTH(25), .SCALE(8)) u_cvt_dx2 (
    .clk     (clk),
    .test_en (scan_en),
    .load    (valid[4:3]),
    .n       (s3_dx2),
    .y       (out_plane.dx2)
  );

  scu_fp_cvt #(.WIDTH(25), .SCALE(8)) u_cvt_dy2 (
    .clk     (clk),
    .test_en (scan_en),
    .load    (valid[4:3]),
    .n       (s3_dy2),
    .y       (out_plane.dy2)
  );

  scu_fp_cvt #(.WIDTH(51), .SCALE(16)) u_cvt_area (
    .clk     (clk),
    .test_en (scan_en),
    .load    (valid[4:3]),
    .n       (s3_plane_area),
    .y       (out_plane.area)
  );

  // --------------------------------------------------------------------------
  // Stage 4: facing, cull and the pair sum
  // --------------------------------------------------------------------------
  // The first part of a split pair is kept until its second part arrives,
  // which is the next primitive through this stage.
  logic        s3_negative;
  logic        s3_back;
  logic        s3_cull;
  logic        first_clk;
  logic [50:0] first_area;
  logic        first_zero;
  logic        first_reject;

  assign s3_negative = s3_area[50];
  assign s3_back     = (!s3_negative && !s3_zero) == s1_tag.mode.front_cw;
  assign s3_cull     = s3_zero || (s3_back ? s1_tag.mode.cull_mode[1] : s1_tag.mode.cull_mode[0]);

  scu_clock_gate first_gate (
    .clk     (clk),
    .en      (valid[3] && (s1_tag.part == PART_FIRST)),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_area   <= s3_area;
    first_zero   <= s3_zero;
    first_reject <= s1_tag.guard_reject;
  end

  logic [51:0] pair_first;
  logic [51:0] pair_second;
  logic [51:0] pair_sum;
  logic        pair_zero;

  assign pair_first  = {first_area[50], first_area};
  assign pair_second = {s3_area[50], s3_area};
  assign pair_sum    = prefix_sum(pair_first, pair_second);
  assign pair_zero   = ((pair_first ^ pair_second) == {(pair_first[50:0] | pair_second[50:0]), 1'b0});

  logic [50:0] s4_area;
  logic        s4_zero;
  logic        s4_back;
  logic        s4_drop;
  logic        s4_alternate;
  logic        s4_pair_reject;
  logic        s4_pair_zero;
  logic        s4_pair_negative;
  logic        s4_first_zero;

  always_ff @(posedge stage_clk[4]) begin
    s4_area          <= s3_area;
    s4_zero          <= s3_zero;
    s4_back          <= (s1_tag.mode.kind == KIND_TRI) && s3_back;
    s4_alternate     <= s3_alternate;
    s4_pair_reject   <= first_reject || s1_tag.guard_reject;
    s4_pair_zero     <= pair_zero;
    s4_pair_negative <= pair_sum[51];
    s4_first_zero    <= first_zero;

    // Parts are decided as a pair, so a part drops here only on its own
    // guard-band reject. Lines drop when their end points coincide.
    case (s1_tag.mode.kind)
      KIND_TRI:   s4_drop <= s1_tag.guard_reject || ((s1_tag.part == PART_WHOLE) && s3_cull);
      KIND_LINE:  s4_drop <= s1_tag.guard_reject || s3_zero;
      default:    s4_drop <= s1_tag.guard_reject;
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage 5: pair decision and output registers
  // --------------------------------------------------------------------------
  // Virtual vertices take the depth of v0. The alternate line or point takes
  // the depth of the vertex it runs to.
  logic       pair_back_next;
  logic       pair_cull_next;
  logic [31:0] alt_z1;
  logic [31:0] alt_q1;

  assign pair_back_next = (!s4_pair_negative && !s4_pair_zero) == s1_tag.mode.front_cw;
  assign pair_cull_next = s4_pair_zero || (pair_back_next ? s1_tag.mode.cull_mode[1]
                                                          : s1_tag.mode.cull_mode[0]);

  always_comb begin
    if (!s1_v1_at_v0) begin
      alt_z1 = s1_depth.z1;
      alt_q1 = s1_depth.q1;
    end else if (!s1_v2_at_v0) begin
      alt_z1 = s1_depth.z2;
      alt_q1 = s1_depth.q2;
    end else begin
      alt_z1 = s1_depth.z0;
      alt_q1 = s1_depth.q0;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    out_side.mode               <= s1_tag.mode;
    out_side.part               <= s1_tag.part;
    out_side.edge_mask          <= s1_tag.edge_mask;
    out_side.vtx_mask           <= s1_tag.vtx_mask;
    out_side.reserve            <= s1_tag.reserve;
    out_side.drop               <= s4_drop;
    out_side.zero_area          <= s4_zero;
    out_side.back_facing        <= s4_back;
    out_side.fields.area        <= s4_area;
    out_side.fields.b2          <= next_b2;
    out_side.fields.a2          <= next_a2;
    out_side.fields.b1          <= next_b1;
    out_side.fields.a1          <= next_a1;
    out_side.fields.b0          <= next_b0;
    out_side.fields.a0          <= next_a0;
    out_side.fields.y0          <= s1_y0;
    out_side.fields.x0          <= s1_x0;

    out_plane.z0 <= s1_depth.z0;
    out_plane.q0 <= s1_depth.q0;
    if (s4_alternate) begin
      out_plane.z1 <= alt_z1;
      out_plane.q1 <= alt_q1;
    end else begin
      out_plane.z1 <= s1_is_point ? s1_depth.z0 : s1_depth.z1;
      out_plane.q1 <= s1_is_point ? s1_depth.q0 : s1_depth.q1;
    end
    out_plane.z2 <= (s4_alternate || s1_is_point || s1_is_line) ? s1_depth.z0 : s1_depth.z2;
    out_plane.q2 <= (s4_alternate || s1_is_point || s1_is_line) ? s1_depth.q0 : s1_depth.q2;

    pair_drop        <= s4_pair_reject || pair_cull_next;
    pair_back        <= pair_back_next;
    pair_first_zero  <= s4_first_zero;
    pair_second_zero <= s4_zero;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= valid[4] && (s1_tag.part == PART_SECOND);
  end

  // Stage 1 holds a primitive for four cycles
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(in_valid && (valid[3:1] != 3'd0)));
  end

endmodule
