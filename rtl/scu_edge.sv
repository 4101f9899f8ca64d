// ============================================================================
// scu_edge.sv
// Edge coefficients, exact area, facing and cull
// ============================================================================

module scu_edge
  import scu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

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

  always_ff @(posedge clk) begin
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

  logic [24:0] s2_dx1;
  logic [24:0] s2_dy1;
  logic [24:0] s2_dx2;
  logic [24:0] s2_dy2;
  logic [50:0] s2_virtual_area;
  logic        s2_virtual_zero;
  logic        s2_virtual;
  logic [24:0] s2_alt_dx1;
  logic [24:0] s2_alt_dy1;
  logic [24:0] s2_alt_dx2;
  logic [24:0] s2_alt_dy2;
  logic [50:0] s2_alt_area;
  logic [31:0] s2_alt_z1;
  logic [31:0] s2_alt_q1;
  logic        s2_alt_use;
  logic [50:0] s2_sum;
  logic [50:0] s2_carry;
  logic [24:0] s2_a0;
  logic [24:0] s2_b0;
  logic [24:0] s2_a1;
  logic [24:0] s2_b1;
  logic [24:0] s2_a2;
  logic [24:0] s2_b2;
  logic [23:0] s2_x0;
  logic [23:0] s2_y0;
  tag_t        s2_tag;
  depth_t      s2_depth;

  always_ff @(posedge clk) begin
    s2_sum   <= tree_sum;
    s2_carry <= tree_carry;
    s2_a0    <= next_a0;
    s2_b0    <= next_b0;
    s2_a1    <= next_a1;
    s2_b1    <= next_b1;
    s2_a2    <= next_a2;
    s2_b2    <= next_b2;
    s2_x0    <= s1_x0;
    s2_y0    <= s1_y0;
    s2_tag   <= s1_tag;

    // Primary plane operands
    s2_dx1     <= s1_is_point ? step_x : s1_dx1;
    s2_dy1     <= s1_is_point ? 25'd0     : s1_dy1;
    s2_virtual <= s1_is_point || s1_is_line;
    s2_virtual_zero <= s1_is_line && (s1_dx1 == 25'd0) && (s1_dy1 == 25'd0);
    if (s1_is_point) begin
      s2_dx2          <= 25'd0;
      s2_dy2          <= step_y;
      s2_virtual_area <= point_area;
    end else if (s1_is_line) begin
      s2_dx2          <= line1_dx2;
      s2_dy2          <= line1_dy2;
      s2_virtual_area <= line1_area;
    end else begin
      s2_dx2          <= s1_dx2;
      s2_dy2          <= s1_dy2;
      s2_virtual_area <= line1_area;
    end

    // Primary depths, virtual vertices take those of v0
    s2_depth.z0 <= s1_depth.z0;
    s2_depth.q0 <= s1_depth.q0;
    s2_depth.z1 <= s1_is_point ? s1_depth.z0 : s1_depth.z1;
    s2_depth.q1 <= s1_is_point ? s1_depth.q0 : s1_depth.q1;
    s2_depth.z2 <= (s1_is_point || s1_is_line) ? s1_depth.z0 : s1_depth.z2;
    s2_depth.q2 <= (s1_is_point || s1_is_line) ? s1_depth.q0 : s1_depth.q2;

    // Alternate operands: line to v1, else line to v2, else a point
    s2_alt_use <= (s1_tag.mode.kind == KIND_TRI) && (s1_tag.mode.poly_mode == POLY_POINT)
               && (s1_tag.part != PART_WHOLE);
    if (!s1_v1_at_v0) begin
      s2_alt_dx1  <= s1_dx1;
      s2_alt_dy1  <= s1_dy1;
      s2_alt_dx2  <= line1_dx2;
      s2_alt_dy2  <= line1_dy2;
      s2_alt_area <= line1_area;
      s2_alt_z1   <= s1_depth.z1;
      s2_alt_q1   <= s1_depth.q1;
    end else if (!s1_v2_at_v0) begin
      s2_alt_dx1  <= s1_dx2;
      s2_alt_dy1  <= s1_dy2;
      s2_alt_dx2  <= line2_dx2;
      s2_alt_dy2  <= line2_dy2;
      s2_alt_area <= line2_area;
      s2_alt_z1   <= s1_depth.z2;
      s2_alt_q1   <= s1_depth.q2;
    end else begin
      s2_alt_dx1  <= step_x;
      s2_alt_dy1  <= 25'd0;
      s2_alt_dx2  <= 25'd0;
      s2_alt_dy2  <= step_y;
      s2_alt_area <= point_area;
      s2_alt_z1   <= s1_depth.z0;
      s2_alt_q1   <= s1_depth.q0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: area and conversion operands
  // --------------------------------------------------------------------------
  logic [50:0] triangle_area;
  logic [50:0] record_area;
  logic        record_zero;
  logic        alternate;

  // The zero test works on the carry-save pair, beside the adder, because
  // the alternate operands must be chosen in this same cycle.
  logic triangle_zero;

  scu_prefix_add #(.WIDTH(51)) u_area_add (
    .a   (s2_sum),
    .b   (s2_carry),
    .sum (triangle_area)
  );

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
  logic [24:0] s3_a0;
  logic [24:0] s3_b0;
  logic [24:0] s3_a1;
  logic [24:0] s3_b1;
  logic [24:0] s3_a2;
  logic [24:0] s3_b2;
  logic [23:0] s3_x0;
  logic [23:0] s3_y0;
  tag_t        s3_tag;
  depth_t      s3_depth;

  always_ff @(posedge clk) begin
    s3_dx1        <= alternate ? s2_alt_dx1  : s2_dx1;
    s3_dy1        <= alternate ? s2_alt_dy1  : s2_dy1;
    s3_dx2        <= alternate ? s2_alt_dx2  : s2_dx2;
    s3_dy2        <= alternate ? s2_alt_dy2  : s2_dy2;
    s3_plane_area <= alternate ? s2_alt_area : record_area;
    s3_area       <= record_area;
    s3_zero       <= record_zero;
    s3_a0         <= s2_a0;
    s3_b0         <= s2_b0;
    s3_a1         <= s2_a1;
    s3_b1         <= s2_b1;
    s3_a2         <= s2_a2;
    s3_b2         <= s2_b2;
    s3_x0         <= s2_x0;
    s3_y0         <= s2_y0;
    s3_tag        <= s2_tag;
    s3_depth.z0   <= s2_depth.z0;
    s3_depth.q0   <= s2_depth.q0;
    s3_depth.z1   <= alternate ? s2_alt_z1 : s2_depth.z1;
    s3_depth.q1   <= alternate ? s2_alt_q1 : s2_depth.q1;
    s3_depth.z2   <= alternate ? s2_depth.z0 : s2_depth.z2;
    s3_depth.q2   <= alternate ? s2_depth.q0 : s2_depth.q2;
  end

  // --------------------------------------------------------------------------
  // Stages 4 and 5: conversion
  // --------------------------------------------------------------------------
  scu_fp_cvt #(.WIDTH(25), .SCALE(8)) u_cvt_dx1 (
    .clk (clk),
    .n   (s3_dx1),
    .y   (out_plane.dx1)
  );

  scu_fp_cvt #(.WIDTH(25), .SCALE(8)) u_cvt_dy1 (
    .clk (clk),
    .n   (s3_dy1),
    .y   (out_plane.dy1)
  );

  scu_fp_cvt #(.WIDTH(25), .SCALE(8)) u_cvt_dx2 (
    .clk (clk),
    .n   (s3_dx2),
    .y   (out_plane.dx2)
  );

  scu_fp_cvt #(.WIDTH(25), .SCALE(8)) u_cvt_dy2 (
    .clk (clk),
    .n   (s3_dy2),
    .y   (out_plane.dy2)
  );

  scu_fp_cvt #(.WIDTH(51), .SCALE(16)) u_cvt_area (
    .clk (clk),
    .n   (s3_plane_area),
    .y   (out_plane.area)
  );

  // --------------------------------------------------------------------------
  // Stage 4: facing, cull and the pair sum
  // --------------------------------------------------------------------------
  // The first part of a split pair is kept until its second part arrives,
  // which is the next primitive through this stage.
  logic        s3_negative;
  logic        s3_back;
  logic        s3_cull;
  logic [50:0] first_area;
  logic        first_zero;
  logic        first_reject;

  assign s3_negative = s3_area[50];
  assign s3_back     = (!s3_negative && !s3_zero) == s3_tag.mode.front_cw;
  assign s3_cull     = s3_zero || (s3_back ? s3_tag.mode.cull_mode[1] : s3_tag.mode.cull_mode[0]);

  always_ff @(posedge clk) begin
    if (valid[3] && (s3_tag.part == PART_FIRST)) begin
      first_area   <= s3_area;
      first_zero   <= s3_zero;
      first_reject <= s3_tag.guard_reject;
    end
  end

  logic [51:0] pair_sum;

  scu_prefix_add #(.WIDTH(52)) u_pair_add (
    .a   ({first_area[50], first_area}),
    .b   ({s3_area[50], s3_area}),
    .sum (pair_sum)
  );

  edge_side_t s4_side;
  depth_t     s4_depth;
  logic       s4_second;
  logic       s4_pair_reject;
  logic       s4_pair_zero;
  logic       s4_pair_negative;
  logic       s4_first_zero;
  logic       s4_pair_cw;
  logic [1:0] s4_pair_cull;

  always_ff @(posedge clk) begin
    s4_side.mode                <= s3_tag.mode;
    s4_side.part                <= s3_tag.part;
    s4_side.edge_mask           <= s3_tag.edge_mask;
    s4_side.vtx_mask            <= s3_tag.vtx_mask;
    s4_side.reserve             <= s3_tag.reserve;
    s4_side.zero_area           <= s3_zero;
    s4_side.back_facing         <= (s3_tag.mode.kind == KIND_TRI) && s3_back;
    s4_side.fields.area         <= s3_area;
    s4_side.fields.b2           <= s3_b2;
    s4_side.fields.a2           <= s3_a2;
    s4_side.fields.b1           <= s3_b1;
    s4_side.fields.a1           <= s3_a1;
    s4_side.fields.b0           <= s3_b0;
    s4_side.fields.a0           <= s3_a0;
    s4_side.fields.y0           <= s3_y0;
    s4_side.fields.x0           <= s3_x0;
    s4_depth                    <= s3_depth;
    s4_second                   <= (s3_tag.part == PART_SECOND);
    s4_pair_reject              <= first_reject || s3_tag.guard_reject;
    s4_pair_zero                <= (pair_sum == 52'd0);
    s4_pair_negative            <= pair_sum[51];
    s4_first_zero               <= first_zero;
    s4_pair_cw                  <= s3_tag.mode.front_cw;
    s4_pair_cull                <= s3_tag.mode.cull_mode;

    // Parts are decided as a pair, so a part drops here only on its own
    // guard-band reject. Lines drop when their end points coincide.
    case (s3_tag.mode.kind)
      KIND_TRI:   s4_side.drop <= s3_tag.guard_reject || ((s3_tag.part == PART_WHOLE) && s3_cull);
      KIND_LINE:  s4_side.drop <= s3_tag.guard_reject || s3_zero;
      default:    s4_side.drop <= s3_tag.guard_reject;
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage 5: pair decision and output registers
  // --------------------------------------------------------------------------
  logic pair_back_next;
  logic pair_cull_next;

  assign pair_back_next = (!s4_pair_negative && !s4_pair_zero) == s4_pair_cw;
  assign pair_cull_next = s4_pair_zero || (pair_back_next ? s4_pair_cull[1] : s4_pair_cull[0]);

  always_ff @(posedge clk) begin
    out_side         <= s4_side;
    out_plane.z0     <= s4_depth.z0;
    out_plane.z1     <= s4_depth.z1;
    out_plane.z2     <= s4_depth.z2;
    out_plane.q0     <= s4_depth.q0;
    out_plane.q1     <= s4_depth.q1;
    out_plane.q2     <= s4_depth.q2;
    pair_drop        <= s4_pair_reject || pair_cull_next;
    pair_back        <= pair_back_next;
    pair_first_zero  <= s4_first_zero;
    pair_second_zero <= s4_side.zero_area;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= valid[4] && s4_second;
  end

endmodule
