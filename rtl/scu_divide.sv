// ============================================================================
// scu_divide.sv
// Perspective divide, viewport, snap and guard band
// ============================================================================

module scu_divide
  import scu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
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
  // Stage clocks
  // --------------------------------------------------------------------------
  // Stage s registers load a vertex s - 1 cycles after it was on the lane.
  // The three vertices use the lane in the three cycles from in_valid, so
  // each enable is an OR of three arrival bits.
  logic [DIV_DEPTH-1:0] arrival;
  logic [WRITE_AT:1]    stage_load;
  logic [WRITE_AT:1]    stage_clk;

  assign arrival = {arrived, in_valid};

  for (genvar s = 1; s <= WRITE_AT; s++) begin : g_stage_gate
    assign stage_load[s] = arrival[s - 1] || arrival[s] || arrival[s + 1];

    scu_clock_gate stage_gate (
      .clk     (clk),
      .en      (stage_load[s]),
      .test_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  logic input_clk;

  scu_clock_gate input_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  // --------------------------------------------------------------------------
  // Vertex lane
  // --------------------------------------------------------------------------
  // Vertex 0 comes straight from the input, vertices 1 and 2 from hold
  // registers, so the lane is one 2:1 mux ahead of the reciprocal.
  vertex_t hold_next;
  vertex_t hold_last;
  vertex_t lane;

  always_ff @(posedge input_clk) begin
    hold_last <= in_prim.v2;
  end

  // The stage 1 clock also runs in the third lane cycle, when hold_next
  // takes hold_last a second time and keeps its value
  always_ff @(posedge stage_clk[1]) begin
    hold_next <= in_valid ? in_prim.v1 : hold_last;
  end

  assign lane = in_valid ? in_prim.v0 : hold_next;

  // Position delay to the projection multipliers
  position_t position [0:PROJ_AT];

  assign position[0] = '{z: lane.z, y: lane.y, x: lane.x};

  for (genvar k = 1; k <= PROJ_AT; k++) begin : g_position
    always_ff @(posedge stage_clk[k]) begin
      position[k] <= position[k - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Local copy of the viewport and guard band
  // --------------------------------------------------------------------------
  // The active configuration lies beside the ring pins, far from the divide,
  // and its operands feed the first stage of each FMA. The copy is taken as
  // each primitive enters. The active set changes only while the pipeline is
  // empty (the configuration hold), so the copy still matches it when the
  // primitive reaches the FMAs.
  config_t cfg_q;

  always_ff @(posedge input_clk) begin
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
  logic [31:0] q_delay [0:Q_DELAY];

  scu_fp_recip u_recip (
    .clk     (clk),
    .test_en (scan_en),
    .load    (stage_load[PROJ_AT:1]),
    .a       (lane.w),
    .y       (w_recip)
  );

  scu_fp_mul u_mul_x (
    .clk     (clk),
    .test_en (scan_en),
    .load    (stage_load[GUARD_AT:PROJ_AT+1]),
    .a       (position[PROJ_AT].x),
    .b       (w_recip),
    .y       (x_clip)
  );

  scu_fp_mul u_mul_y (
    .clk     (clk),
    .test_en (scan_en),
    .load    (stage_load[GUARD_AT:PROJ_AT+1]),
    .a       (position[PROJ_AT].y),
    .b       (w_recip),
    .y       (y_clip)
  );

  scu_fp_mul u_mul_z (
    .clk     (clk),
    .test_en (scan_en),
    .load    (stage_load[GUARD_AT:PROJ_AT+1]),
    .a       (position[PROJ_AT].z),
    .b       (w_recip),
    .y       (z_clip)
  );

  scu_fp_fma u_fma_x (
    .clk     (clk),
    .test_en (scan_en),
    .load    (stage_load[WRITE_AT:GUARD_AT+1]),
    .a       (x_clip),
    .b       (cfg_q.vp_xscale),
    .c       (cfg_q.vp_xoff),
    .y       (x_view)
  );

  scu_fp_fma u_fma_y (
    .clk     (clk),
    .test_en (scan_en),
    .load    (stage_load[WRITE_AT:GUARD_AT+1]),
    .a       (y_clip),
    .b       (cfg_q.vp_yscale),
    .c       (cfg_q.vp_yoff),
    .y       (y_view)
  );

  scu_fp_fma u_fma_z (
    .clk     (clk),
    .test_en (scan_en),
    .load    (stage_load[WRITE_AT:GUARD_AT+1]),
    .a       (z_clip),
    .b       (cfg_q.z_scale),
    .c       (cfg_q.z_off),
    .y       (z_view)
  );

  assign q_delay[0] = w_recip;

  for (genvar k = 1; k <= Q_DELAY; k++) begin : g_q_delay
    always_ff @(posedge stage_clk[PROJ_AT + k]) begin
      q_delay[k] <= q_delay[k - 1];
    end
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
  logic w_positive [0:GUARD_AT];
  logic bad [GUARD_AT:WRITE_AT];

  assign w_positive[0] = !lane.w[31] && (lane.w[30:23] != 8'h00) && !fp_is_nan(lane.w);

  for (genvar k = 1; k <= GUARD_AT; k++) begin : g_w_positive
    always_ff @(posedge stage_clk[k]) begin
      w_positive[k] <= w_positive[k - 1];
    end
  end

  assign bad[GUARD_AT] = !w_positive[GUARD_AT]
                      || !fp_abs_le({1'b0, x_clip[30:0]}, cfg_q.guard_x)
                      || !fp_abs_le({1'b0, y_clip[30:0]}, cfg_q.guard_y);

  for (genvar k = GUARD_AT + 1; k <= WRITE_AT; k++) begin : g_bad
    always_ff @(posedge stage_clk[k]) begin
      bad[k] <= bad[k - 1];
    end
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
  // The write pointer is one-hot so that each slot enable is a single AND of
  // two flops, because the gate latches its enable early by the insertion
  // delay of its clock subtree.
  side_t      side_fifo [8];
  logic [7:0] side_write;
  logic [2:0] side_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_write <= 8'd1;
      side_read  <= 3'd0;
    end else begin
      if (in_valid)
        side_write <= {side_write[6:0], side_write[7]};
      if (arrived[WRITE_AT])
        side_read <= side_read + 3'd1;
    end
  end

  // Each entry loads on its own gated clock
  for (genvar slot = 0; slot < 8; slot++) begin : g_side_slot
    logic  slot_clk;
    side_t entry;

    scu_clock_gate slot_gate (
      .clk     (clk),
      .en      (in_valid && side_write[slot]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= '{mode:      in_prim.mode,
                 part:      in_prim.part,
                 edge_mask: in_prim.edge_mask,
                 vtx_mask:  in_prim.vtx_mask,
                 reserve:   in_prim.reserve};
    end

    assign side_fifo[slot] = entry;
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
  screen_vertex_t out_v0;
  screen_vertex_t out_v1;
  screen_vertex_t out_v2;
  side_t          out_side;
  logic           guard_reject;

  assign done_vertex = '{q: q_delay[Q_DELAY], z: z_view, y: y_fixed, x: x_fixed};
  assign side_head   = side_fifo[side_read];

  logic [2:0] write_clk;

  for (genvar i = 0; i < 3; i++) begin : g_write_gate
    scu_clock_gate write_gate (
      .clk     (clk),
      .en      (arrived[WRITE_AT + i]),
      .test_en (scan_en),
      .gclk    (write_clk[i])
    );
  end

  always_ff @(posedge write_clk[0]) begin
    out_v0   <= done_vertex;
    out_side <= side_head;
  end

  always_ff @(posedge write_clk[1]) begin
    out_v1 <= done_vertex;
  end

  always_ff @(posedge write_clk[2]) begin
    out_v2 <= done_vertex;
  end

  always_ff @(posedge clk) begin
    if (arrived[WRITE_AT])
      guard_reject <= bad[WRITE_AT];
    if (arrived[WRITE_AT + 1])
      guard_reject <= guard_reject || (bad[WRITE_AT] && (out_side.mode.kind != KIND_POINT));
    if (arrived[WRITE_AT + 2])
      guard_reject <= guard_reject || (bad[WRITE_AT] && (out_side.mode.kind == KIND_TRI));
  end

  assign out_prim = '{mode:         out_side.mode,
                      part:         out_side.part,
                      edge_mask:    out_side.edge_mask,
                      vtx_mask:     out_side.vtx_mask,
                      reserve:      out_side.reserve,
                      guard_reject: guard_reject,
                      v2:           out_v2,
                      v1:           out_v1,
                      v0:           out_v0};

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= arrived[DIV_DEPTH - 1];
  end

endmodule
