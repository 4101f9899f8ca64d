// ============================================================================
// scu_expander.sv
// Polygon-mode expansion and record build
// ============================================================================

module scu_expander
  import scu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  plane_out_t   in_plane,
  input  edge_side_t   in_side,
  input  logic         pair_valid,
  input  logic         pair_drop,
  input  logic         pair_back,
  input  logic         pair_first_zero,
  input  logic         pair_second_zero,
  output logic         rec_valid,
  output logic [511:0] rec_data,
  output logic [2:0]   ret_count
);

  // --------------------------------------------------------------------------
  // Pair decision
  // --------------------------------------------------------------------------
  // The decision of a split pair comes from the edge stage when its second
  // part leaves there, which is before the first part reaches this unit. One
  // register is enough because the clip engine cannot split again before the
  // second part of the previous pair has arrived here.
  logic       pair_held;
  logic       held_drop;
  logic       held_back;
  logic       held_first_zero;
  logic       held_second_zero;
  logic [2:0] remainder;

  logic is_first;
  logic is_second;
  logic is_part;

  assign is_first  = in_side.part == PART_FIRST;
  assign is_second = in_side.part == PART_SECOND;
  assign is_part   = is_first || is_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_held <= 1'b0;
    end else if (pair_valid) begin
      pair_held <= 1'b1;
    end else if (in_valid && is_second) begin
      pair_held <= 1'b0;
    end
  end

  logic pair_clk;

  scu_clock_gate pair_gate (
    .clk     (clk),
    .en      (pair_valid),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    held_drop        <= pair_drop;
    held_back        <= pair_back;
    held_first_zero  <= pair_first_zero;
    held_second_zero <= pair_second_zero;
  end

  // --------------------------------------------------------------------------
  // Elements to draw
  // --------------------------------------------------------------------------
  logic       is_tri;
  logic       line_mode;
  logic       point_mode;
  logic       dropped;
  logic       own_zero;
  logic       other_zero;
  logic       back;
  logic [2:0] draw;
  logic [2:0] first_element;
  logic [1:0] first_index;
  logic [2:0] written;
  logic [2:0] available;

  assign is_tri     = in_side.mode.kind == KIND_TRI;
  assign line_mode  = is_tri && (in_side.mode.poly_mode == POLY_LINE);
  assign point_mode = is_tri && (in_side.mode.poly_mode == POLY_POINT);

  assign dropped    = is_part ? held_drop : in_side.drop;
  assign own_zero   = is_part && (is_first ? held_first_zero : held_second_zero);
  assign other_zero = is_part && (is_first ? held_second_zero : held_first_zero);
  assign back       = is_tri && (is_part ? held_back : in_side.back_facing);

  // In line mode the part beside a zero-area part also draws the shared
  // diagonal, which is the only edge that a split part masks.
  always_comb begin
    if (dropped) begin
      draw = 3'b000;
    end else if (point_mode) begin
      draw = ~in_side.vtx_mask;
    end else if (own_zero) begin
      draw = 3'b000;
    end else if (line_mode && other_zero) begin
      draw = 3'b111;
    end else if (line_mode) begin
      draw = ~in_side.edge_mask;
    end else begin
      draw = 3'b001;
    end
  end

  assign first_element = draw & (~draw + 3'd1);
  assign first_index   = {first_element[2], first_element[1]};
  assign written       = 3'(draw[0]) + 3'(draw[1]) + 3'(draw[2]);

  // The first part carries the whole reservation of its pair, and all of the
  // unwritten rest, a dropped pair included, returns with the second part.
  assign available = is_second ? remainder : in_side.reserve;

  always_ff @(posedge clk) begin
    if (rst) begin
      remainder <= 3'd0;
    end else if (in_valid && is_first) begin
      remainder <= in_side.reserve - written;
    end
  end

  // --------------------------------------------------------------------------
  // Returns
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_count <= 3'd0;
    end else if (in_valid && !is_first) begin
      ret_count <= available - written;
    end else begin
      ret_count <= 3'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Record sequence
  // --------------------------------------------------------------------------
  logic [2:0] todo;
  logic [2:0] next_element;
  logic [1:0] next_index;

  assign next_element = todo & (~todo + 3'd1);
  assign next_index   = {next_element[2], next_element[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      todo      <= 3'd0;
    end else if (in_valid) begin
      rec_valid <= draw != 3'd0;
      todo      <= draw & ~first_element;
    end else begin
      rec_valid <= todo != 3'd0;
      todo      <= todo & ~next_element;
    end
  end

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------
  edge_fields_t fields;
  plane_out_t   planes;
  logic [1:0]   kind;
  logic [1:0]   element;
  logic         record_back;
  logic         expanded;
  logic         record_clk;

  scu_clock_gate record_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    fields      <= in_side.fields;
    planes      <= in_plane;
    record_back <= back;
    expanded    <= line_mode || point_mode;
    if (point_mode) begin
      kind <= KIND_POINT;
    end else if (line_mode) begin
      kind <= KIND_LINE;
    end else begin
      kind <= in_side.mode.kind;
    end
  end

  // Later records of one triangle differ only in the element field, which
  // also loads while the sequence still has elements to send
  logic element_load;
  logic element_clk;

  assign element_load = in_valid || (todo != 3'd0);

  scu_clock_gate element_gate (
    .clk     (clk),
    .en      (element_load),
    .test_en (scan_en),
    .gclk    (element_clk)
  );

  always_ff @(posedge element_clk) begin
    if (in_valid) begin
      element <= first_index;
    end else begin
      element <= next_index;
    end
  end

  assign rec_data[REC_X0    +: 24]  = fields.x0;
  assign rec_data[REC_Y0    +: 24]  = fields.y0;
  assign rec_data[REC_A0    +: 25]  = fields.a0;
  assign rec_data[REC_B0    +: 25]  = fields.b0;
  assign rec_data[REC_A1    +: 25]  = fields.a1;
  assign rec_data[REC_B1    +: 25]  = fields.b1;
  assign rec_data[REC_A2    +: 25]  = fields.a2;
  assign rec_data[REC_B2    +: 25]  = fields.b2;
  assign rec_data[REC_AREA  +: 51]  = fields.area;
  assign rec_data[REC_KIND  +: 2]   = kind;
  assign rec_data[REC_ELEM  +: 2]   = element;
  assign rec_data[REC_BACK]         = record_back;
  assign rec_data[REC_EXPD]         = expanded;
  assign rec_data[REC_EXPD + 1]     = 1'b0;
  assign rec_data[REC_PLANE +: 192] = planes;
  assign rec_data[REC_BITS-1:REC_PLANE+192] = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (in_valid) begin
        assert (!is_part || pair_held);
        assert (todo == 3'd0);
        assert (written <= available);
      end
      if (pair_valid) begin
        assert (!pair_held || (in_valid && is_second));
      end
    end
  end

endmodule
