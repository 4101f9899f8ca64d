// ============================================================================
// scu_divide.sv
// Perspective divide, viewport, snap and guard band
// ============================================================================

module scu_divide
  import scu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  config_t    cfg,

  input  logic       in_valid,
  input  clip_prim_t in_prim,

  output logic       out_valid,
  output div_prim_t  out_prim
);

  // The three vertices share one lane and enter it on consecutive cycles, so
  // vertex i of a primitive arriving at T enters at T + i. Snap takes one more
  // register after the multiply-add, which puts the output at T + 23.
  localparam int PROJ_AT   = RECIP_LATENCY;
  localparam int GUARD_AT  = RECIP_LATENCY + MUL_LATENCY;
  localparam int WRITE_AT  = RECIP_LATENCY + MUL_LATENCY + FMA_LATENCY;
  localparam int DIV_DEPTH = WRITE_AT + 3;
  localparam int Q_DELAY   = MUL_LATENCY + FMA_LATENCY;

  typedef struct packed {
    logic [31:0] z;
    logic [31:0] y;
    logic [31:0] x;
  } position_t;

  typedef struct packed {
    prim_mode_t mode;
    logic [1:0] part;
    logic [2:0] edge_mask;
    logic [2:0] vtx_mask;
    logic [2:0] reserve;
  } side_t;

  // --------------------------------------------------------------------------
  // Arrival timing
  // --------------------------------------------------------------------------
  // arrived[k] is set k cycles after in_valid.
  logic [DIV_DEPTH-1:1] arrived;

  always_ff @(posedge clk) begin
    if (rst)
      arrived <= '0;
    else
      arrived <= {arrived[DIV_DEPTH-2:1], in_valid};
  end

  // --------------------------------------------------------------------------
  // Vertex lane
  // --------------------------------------------------------------------------
  // Vertex 0 comes straight from the input, vertices 1 and 2 from hold
  // registers, so the lane is one 2:1 mux ahead of the reciprocal.
  vertex_t hold_next;
  vertex_t hold_last;
  vertex_t lane;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_next <= in_prim.v1;
      hold_last <= in_prim.v2;
    end else begin
      hold_next <= hold_last;
    end
  end

  assign lane = in_valid ? in_prim.v0 : hold_next;

  // Position delay to the projection multipliers
  position_t position [1:PROJ_AT];

  always_ff @(posedge clk) begin
    position[1] <= '{z: lane.z, y: lane.y, x: lane.x};
    for (int k = 2; k <= PROJ_AT; k++)
      position[k] <= position[k - 1];
  end

  // --------------------------------------------------------------------------
  // Local copy of the viewport and guard band
  // --------------------------------------------------------------------------
  // The active configuration lies beside the ring pins, far from the divide,
  // and its operands feed the first stage of each FMA. They change only
  // while the pipeline is empty (the configuration hold), and a primitive
  // reaches the FMAs at least RECIP_LATENCY + MUL_LATENCY cycles after it
  // enters, so a copy one cycle late serves every primitive.
  config_t cfg_q;

  always_ff @(posedge clk) begin
    cfg_q <= cfg;
  end

  // --------------------------------------------------------------------------
  // Reciprocal and projection
  // --------------------------------------------------------------------------
  logic [31:0] w_recip;
  logic [31:0] x_clip;
  logic [31:0] y_clip;
  logic [31:0] z_clip;
  logic [31:0] x_view;
  logic [31:0] y_view;
  logic [31:0] z_view;
  logic [31:0] q_delay [1:Q_DELAY];

  scu_fp_recip u_recip (
    .clk (clk),
    .test_en (1'b0),
    .load ('1),
    .a   (lane.w),
    .y   (w_recip)
  );

  scu_fp_mul u_mul_x (
    .clk (clk),
    .test_en (1'b0),
    .load ('1),
    .a   (position[PROJ_AT].x),
    .b   (w_recip),
    .y   (x_clip)
  );

  scu_fp_mul u_mul_y (
    .clk (clk),
    .test_en (1'b0),
    .load ('1),
    .a   (position[PROJ_AT].y),
    .b   (w_recip),
    .y   (y_clip)
  );

  scu_fp_mul u_mul_z (
    .clk (clk),
    .test_en (1'b0),
    .load ('1),
    .a   (position[PROJ_AT].z),
    .b   (w_recip),
    .y   (z_clip)
  );

  scu_fp_fma u_fma_x (
    .clk (clk),
    .test_en (1'b0),
    .load ('1),
    .a   (x_clip),
    .b   (cfg_q.vp_xscale),
    .c   (cfg_q.vp_xoff),
    .y   (x_view)
  );

  scu_fp_fma u_fma_y (
    .clk (clk),
    .test_en (1'b0),
    .load ('1),
    .a   (y_clip),
    .b   (cfg_q.vp_yscale),
    .c   (cfg_q.vp_yoff),
    .y   (y_view)
  );

  scu_fp_fma u_fma_z (
    .clk (clk),
    .test_en (1'b0),
    .load ('1),
    .a   (z_clip),
    .b   (cfg_q.z_scale),
    .c   (cfg_q.z_off),
    .y   (z_view)
  );

  always_ff @(posedge clk) begin
    q_delay[1] <= w_recip;
    for (int k = 2; k <= Q_DELAY; k++)
      q_delay[k] <= q_delay[k - 1];
  end

  // --------------------------------------------------------------------------
  // Guard band
  // --------------------------------------------------------------------------
  // Comparisons read denormals as zeros, like every arithmetic input, and
  // any NaN operand fails them.
  function automatic logic fp_is_nan(input logic [31:0] v);
    fp_is_nan = (v[30:23] == 8'hFF) && (v[22:0] != 23'd0);
  endfunction

  function automatic logic fp_abs_le(input logic [31:0] a, input logic [31:0] b);
    logic a_zero;
    logic b_zero;
    a_zero = (a[30:23] == 8'h00);
    b_zero = (b[30:23] == 8'h00);
    if (fp_is_nan(a) || fp_is_nan(b))
      fp_abs_le = 1'b0;
    else if (a_zero && b_zero)
      fp_abs_le = 1'b1;
    else
      fp_abs_le = !b[31] && (a[30:0] <= b[30:0]);
  endfunction

  // The test reads the projected products x_clip and y_clip, so the sign of
  // w waits beside the reciprocal and the first multiply.
  logic [GUARD_AT:1] w_positive;
  logic              lane_w_positive;
  logic              vertex_bad;
  logic              bad [GUARD_AT+1:WRITE_AT];

  assign lane_w_positive = !lane.w[31] && (lane.w[30:23] != 8'h00) && !fp_is_nan(lane.w);

  always_ff @(posedge clk) begin
    w_positive <= {w_positive[GUARD_AT-1:1], lane_w_positive};
  end

  assign vertex_bad = !w_positive[GUARD_AT]
                   || !fp_abs_le({1'b0, x_clip[30:0]}, cfg_q.guard_x)
                   || !fp_abs_le({1'b0, y_clip[30:0]}, cfg_q.guard_y);

  always_ff @(posedge clk) begin
    bad[GUARD_AT + 1] <= vertex_bad;
    for (int k = GUARD_AT + 2; k <= WRITE_AT; k++)
      bad[k] <= bad[k - 1];
  end

  // Snap
  logic [23:0] x_fixed;
  logic [23:0] y_fixed;

  scu_snap u_snap_x (
    .f (x_view),
    .n (x_fixed)
  );

  scu_snap u_snap_y (
    .f (y_view),
    .n (y_fixed)
  );

  // --------------------------------------------------------------------------
  // Primitive fields
  // --------------------------------------------------------------------------
  // Eight entries cover the six primitives that can be in flight.
  side_t      side_fifo [8];
  logic [2:0] side_write;
  logic [2:0] side_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_write <= 3'd0;
      side_read  <= 3'd0;
    end else begin
      if (in_valid)
        side_write <= side_write + 3'd1;
      if (arrived[WRITE_AT])
        side_read <= side_read + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      side_fifo[side_write] <= '{mode:      in_prim.mode,
                                 part:      in_prim.part,
                                 edge_mask: in_prim.edge_mask,
                                 vtx_mask:  in_prim.vtx_mask,
                                 reserve:   in_prim.reserve};
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // Vertex i is written WRITE_AT + i cycles after the input, and the previous
  // primitive has left by then, so the fields collect in place. Only the
  // vertices that the kind uses take part in the guard band, because a
  // shortened line still carries its old behind vertex in v2.
  screen_vertex_t done_vertex;
  side_t          side_head;

  assign done_vertex = '{q: q_delay[Q_DELAY], z: z_view, y: y_fixed, x: x_fixed};
  assign side_head   = side_fifo[side_read];

  always_ff @(posedge clk) begin
    if (arrived[WRITE_AT]) begin
      out_prim.v0           <= done_vertex;
      out_prim.mode         <= side_head.mode;
      out_prim.part         <= side_head.part;
      out_prim.edge_mask    <= side_head.edge_mask;
      out_prim.vtx_mask     <= side_head.vtx_mask;
      out_prim.reserve      <= side_head.reserve;
      out_prim.guard_reject <= bad[WRITE_AT];
    end
    if (arrived[WRITE_AT + 1]) begin
      out_prim.v1           <= done_vertex;
      out_prim.guard_reject <= out_prim.guard_reject
                            || (bad[WRITE_AT] && (out_prim.mode.kind != KIND_POINT));
    end
    if (arrived[WRITE_AT + 2]) begin
      out_prim.v2           <= done_vertex;
      out_prim.guard_reject <= out_prim.guard_reject
                            || (bad[WRITE_AT] && (out_prim.mode.kind == KIND_TRI));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= arrived[DIV_DEPTH - 1];
  end

endmodule
