// ============================================================================
// scu_clip.sv
// Near-plane test, reject and split engine
// ============================================================================

module scu_clip
  import scu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       in_valid,
  input  asm_prim_t  in_prim,

  output logic       busy,

  output logic       out_valid,
  output clip_prim_t out_prim,

  output logic [2:0] ret_count,
  output logic       book_valid,
  output logic [2:0] book_records
);

  // --------------------------------------------------------------------------
  // Engine schedule, in cycles after the split primitive is registered
  // --------------------------------------------------------------------------
  // Operands are registered, so an operation loaded at step n issues at n + 1
  // and its result is on the multiply-add output at n + 1 + FMA_LATENCY. The
  // sequential reciprocal takes d of P at STEP_START_P and d of Q when 1/d of
  // P is out. 1/d of P waits in the multiplier operand register, because the
  // next result replaces it on the reciprocal output.
  localparam int RECIP_SEQ_LATENCY = 27;

  localparam int STEP_D_P      = 0;
  localparam int STEP_D_Q      = 1;
  localparam int STEP_SUB_0    = 2;                                  // six differences K - F
  localparam int STEP_RECIP_P  = STEP_D_P + 1 + FMA_LATENCY;         // d of P on the output
  localparam int STEP_RECIP_Q  = STEP_D_Q + 1 + FMA_LATENCY;
  localparam int STEP_SUB_OUT  = STEP_SUB_0 + 1 + FMA_LATENCY;       // first difference out
  localparam int STEP_START_P  = STEP_RECIP_P + 1;                   // d of P in the operand register
  localparam int STEP_START_Q  = STEP_START_P + RECIP_SEQ_LATENCY;   // 1/d of P out, d of Q in
  localparam int STEP_T_Q      = STEP_START_Q + RECIP_SEQ_LATENCY;   // 1/d of Q out
  localparam int STEP_T_P      = STEP_T_Q - 3;
  localparam int STEP_LERP_P   = STEP_T_P + 1 + FMA_LATENCY;         // t of P on the output
  localparam int STEP_LERP_Q   = STEP_T_Q + 1 + FMA_LATENCY;
  localparam int STEP_LERP_OUT = STEP_LERP_P + 1 + FMA_LATENCY;
  localparam int STEP_EMIT     = STEP_LERP_OUT + 6;

  localparam int GAP_FILL      = INTERVAL;
  localparam int GAP_EXPANDED  = 3 * INTERVAL;

  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;

  localparam logic [1:0] COMP_X = 2'd0;
  localparam logic [1:0] COMP_Y = 2'd1;
  localparam logic [1:0] COMP_Z = 2'd2;
  localparam logic [1:0] COMP_W = 2'd3;

  // Slot source 3 is the intersection point P (slots 0 and 1) or Q (slot 2)
  localparam logic [1:0] SRC_NEW = 2'd3;

  // --------------------------------------------------------------------------
  // Near-plane test at the input
  // --------------------------------------------------------------------------
  // z < 0 only: -0, negative denormals (read as -0) and NaN are in front.
  function automatic logic is_behind(input logic [31:0] z);
    is_behind = z[31] && (z[30:23] != 8'h00) && !((z[30:23] == 8'hFF) && (z[22:0] != 23'd0));
  endfunction

  logic [2:0] in_used;
  logic [2:0] in_behind;
  logic       in_any;
  logic       in_all;
  logic       in_split;

  always_comb begin
    case (in_prim.mode.kind)
      KIND_LINE:  in_used = 3'b011;
      KIND_POINT: in_used = 3'b001;
      default:    in_used = 3'b111;
    endcase
  end

  assign in_behind[0] = is_behind(in_prim.v0.z) && in_used[0];
  assign in_behind[1] = is_behind(in_prim.v1.z) && in_used[1];
  assign in_behind[2] = is_behind(in_prim.v2.z) && in_used[2];

  assign in_any   = |in_behind;
  assign in_all   = (in_behind == in_used);
  assign in_split = in_valid && in_any && !in_all;

  // Rotation and edge ends
  // The odd vertex is the one whose side differs from the other two. For a
  // line, F is the vertex in front and K the one behind.
  logic [1:0] in_odd;
  logic       in_one_behind;
  logic [1:0] in_fp;
  logic [1:0] in_kp;
  logic [1:0] in_fq;
  logic [1:0] in_kq;
  logic [1:0] in_b;
  logic [1:0] in_c;

  always_comb begin
    if ((in_behind[0] != in_behind[1]) && (in_behind[0] != in_behind[2]))
      in_odd = 2'd0;
    else if (in_behind[0] != in_behind[1])
      in_odd = 2'd1;
    else
      in_odd = 2'd2;

    in_b = (in_odd == 2'd2) ? 2'd0 : in_odd + 2'd1;
    in_c = (in_odd == 2'd0) ? 2'd2 : in_odd - 2'd1;

    in_one_behind = (in_behind == 3'b001) || (in_behind == 3'b010) || (in_behind == 3'b100);

    if (in_prim.mode.kind == KIND_LINE) begin
      in_fp = in_behind[0] ? 2'd1 : 2'd0;
      in_kp = in_behind[0] ? 2'd0 : 2'd1;
      in_fq = in_fp;
      in_kq = in_kp;
    end else if (in_one_behind) begin
      in_fp = in_b;
      in_kp = in_odd;
      in_fq = in_c;
      in_kq = in_odd;
    end else begin
      in_fp = in_odd;
      in_kp = in_b;
      in_fq = in_odd;
      in_kq = in_c;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // Holds the primitive for the whole split, because busy stops new input.
  logic       held_valid;
  logic       emit_pass;
  asm_prim_t  held;
  logic       held_reject;
  logic       held_split;
  logic       held_one_behind;
  logic       held_line;
  logic [1:0] held_a;
  logic [1:0] held_b;
  logic [1:0] held_c;
  logic [1:0] held_fp;
  logic [1:0] held_kp;
  logic [1:0] held_fq;
  logic [1:0] held_kq;
  logic [1:0] held_line_behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      emit_pass  <= 1'b0;
    end else begin
      held_valid <= in_valid;
      emit_pass  <= in_valid && !in_any;
    end
  end

  logic input_clk;

  scu_clock_gate input_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    held             <= in_prim;
    held_reject      <= in_all;
    held_split       <= in_any && !in_all;
    held_one_behind  <= in_one_behind;
    held_line        <= (in_prim.mode.kind == KIND_LINE);
    held_a           <= in_odd;
    held_b           <= in_b;
    held_c           <= in_c;
    held_fp          <= in_fp;
    held_kp          <= in_kp;
    held_fq          <= in_fq;
    held_kq          <= in_kq;
    held_line_behind <= in_behind[1:0];
  end

  vertex_t held_vertex [3];

  assign held_vertex[0] = held.v0;
  assign held_vertex[1] = held.v1;
  assign held_vertex[2] = held.v2;

  // Records that the unsplit primitive writes
  logic       held_expanded;
  logic [2:0] held_unsplit;

  assign held_expanded = (held.mode.kind == KIND_TRI)
                      && ((held.mode.poly_mode == POLY_LINE) || (held.mode.poly_mode == POLY_POINT));
  assign held_unsplit  = held_expanded ? 3'd3 : 3'd1;

  // --------------------------------------------------------------------------
  // Engine sequencer
  // --------------------------------------------------------------------------
  logic       active;
  logic [6:0] step;
  logic [6:0] step_next;
  logic [6:0] step_second;
  logic [6:0] step_done;

  assign step_next   = step + 7'd1;
  assign step_second = held_expanded ? 7'(STEP_EMIT + GAP_EXPANDED) : 7'(STEP_EMIT + GAP_FILL);
  assign step_done   = (held_one_behind && !held_line) ? step_second + 7'd1 : 7'(STEP_EMIT + 1);

  // Busy is a copy of active in its own flop, so the assembler's launch path
  // starts at a register. It rises one cycle after the split primitive is at
  // the input, and the assembler blocks that cycle itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      busy   <= 1'b0;
      step   <= 7'd0;
    end else if (in_split) begin
      active <= 1'b1;
      busy   <= 1'b1;
      step   <= 7'd0;
    end else if (active) begin
      active <= (step != step_done);
      busy   <= (step != step_done);
      step   <= step_next;
    end
  end

  // Step strobes
  // Strobes that enable clock gates or start the reciprocal are decoded
  // from the next step and registered, so that every gate enable comes
  // straight from a flop. Each of these steps lies inside the active run,
  // so the next step is step + 1.
  logic recip_load;
  logic recip_start;
  logic stash_load;
  logic emit_first;
  logic emit_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_load  <= 1'b0;
      recip_start <= 1'b0;
      stash_load  <= 1'b0;
      emit_first  <= 1'b0;
      emit_second <= 1'b0;
    end else begin
      recip_load  <= active && ((step_next == 7'(STEP_RECIP_P)) || (step_next == 7'(STEP_RECIP_Q)));
      recip_start <= active && ((step_next == 7'(STEP_START_P)) || (step_next == 7'(STEP_START_Q)));
      stash_load  <= active && (((step_next >= 7'(STEP_SUB_OUT)) && (step_next < 7'(STEP_SUB_OUT + 6)))
                             || ((step_next >= 7'(STEP_LERP_P)) && (step_next < 7'(STEP_LERP_P + 6)))
                             || ((step_next >= 7'(STEP_LERP_OUT)) && (step_next < 7'(STEP_LERP_OUT + 6))));
      emit_first  <= active && (step_next == 7'(STEP_EMIT));
      emit_second <= active && held_one_behind && !held_line && (step_next == step_second);
    end
  end

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------
  logic [1:0]  a_vertex;
  logic [1:0]  a_comp;
  logic [1:0]  c_vertex;
  logic [1:0]  c_comp;
  logic        c_negate;
  logic [1:0]  a_source;   // 0 vertex, 1 multiply-add result, 2 hold
  logic [1:0]  b_source;   // 0 one, 1 reciprocal, 2 difference, 3 hold
  logic        c_constant;
  logic        issue;      // the step loads a multiply-add operation

  always_comb begin
    a_vertex   = held_fp;
    a_comp     = COMP_Z;
    a_source   = 2'd2;
    b_source   = 2'd3;
    c_vertex   = held_fp;
    c_comp     = COMP_X;
    c_negate   = 1'b0;
    c_constant = 1'b0;
    issue      = 1'b1;

    case (step)
      7'(STEP_D_P): begin
        a_vertex = held_fp;
        a_comp   = COMP_Z;
        a_source = 2'd0;
        b_source = 2'd0;
        c_vertex = held_kp;
        c_comp   = COMP_Z;
        c_negate = 1'b1;
      end
      7'(STEP_D_Q): begin
        a_vertex = held_fq;
        a_comp   = COMP_Z;
        a_source = 2'd0;
        b_source = 2'd0;
        c_vertex = held_kq;
        c_comp   = COMP_Z;
        c_negate = 1'b1;
      end
      7'(STEP_SUB_0), 7'(STEP_SUB_0 + 1), 7'(STEP_SUB_0 + 2): begin
        a_vertex = held_kp;
        a_comp   = (step == 7'(STEP_SUB_0)) ? COMP_X : (step == 7'(STEP_SUB_0 + 1)) ? COMP_Y : COMP_W;
        a_source = 2'd0;
        b_source = 2'd0;
        c_vertex = held_fp;
        c_comp   = a_comp;
        c_negate = 1'b1;
      end
      7'(STEP_SUB_0 + 3), 7'(STEP_SUB_0 + 4), 7'(STEP_SUB_0 + 5): begin
        a_vertex = held_kq;
        a_comp   = (step == 7'(STEP_SUB_0 + 3)) ? COMP_X : (step == 7'(STEP_SUB_0 + 4)) ? COMP_Y : COMP_W;
        a_source = 2'd0;
        b_source = 2'd0;
        c_vertex = held_fq;
        c_comp   = a_comp;
        c_negate = 1'b1;
      end
      7'(STEP_START_Q): begin
        b_source = 2'd1;
        issue    = 1'b0;
      end
      7'(STEP_T_P): begin
        a_vertex   = held_fp;
        a_comp     = COMP_Z;
        a_source   = 2'd0;
        c_constant = 1'b1;
      end
      7'(STEP_T_Q): begin
        a_vertex   = held_fq;
        a_comp     = COMP_Z;
        a_source   = 2'd0;
        b_source   = 2'd1;
        c_constant = 1'b1;
      end
      7'(STEP_LERP_P), 7'(STEP_LERP_P + 1), 7'(STEP_LERP_P + 2): begin
        a_source = (step == 7'(STEP_LERP_P)) ? 2'd1 : 2'd2;
        b_source = 2'd2;
        c_vertex = held_fp;
        c_comp   = (step == 7'(STEP_LERP_P)) ? COMP_X : (step == 7'(STEP_LERP_P + 1)) ? COMP_Y : COMP_W;
      end
      7'(STEP_LERP_Q), 7'(STEP_LERP_Q + 1), 7'(STEP_LERP_Q + 2): begin
        a_source = (step == 7'(STEP_LERP_Q)) ? 2'd1 : 2'd2;
        b_source = 2'd2;
        c_vertex = held_fq;
        c_comp   = (step == 7'(STEP_LERP_Q)) ? COMP_X : (step == 7'(STEP_LERP_Q + 1)) ? COMP_Y : COMP_W;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  function automatic logic [31:0] component(input vertex_t v, input logic [1:0] comp);
    case (comp)
      COMP_X:  component = v.x;
      COMP_Y:  component = v.y;
      COMP_Z:  component = v.z;
      default: component = v.w;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Multiply-add and reciprocal
  // --------------------------------------------------------------------------
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_y;
  logic [31:0] recip_a;
  logic [31:0] recip_y;
  logic [31:0] stash [6];
  logic [31:0] c_operand;

  assign c_operand = component(held_vertex[c_vertex], c_comp);

  // Operand registers run while the engine is active. Every run loads all
  // three at step 0, so nothing from an idle cycle is used.
  logic engine_clk;

  scu_clock_gate engine_gate (
    .clk     (clk),
    .en      (active),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    case (a_source)
      2'd0:    fma_a <= component(held_vertex[a_vertex], a_comp);
      2'd1:    fma_a <= fma_y;
      default: fma_a <= fma_a;
    endcase

    case (b_source)
      2'd0:    fma_b <= FP_ONE;
      2'd1:    fma_b <= recip_y;
      2'd2:    fma_b <= stash[0];
      default: fma_b <= fma_b;
    endcase

    if (c_constant)
      fma_c <= FP_NEG_ZERO;
    else
      fma_c <= {c_operand[31] ^ c_negate, c_operand[30:0]};
  end

  // Multiply-add stage loads
  logic [4:0] fma_load;

  always_ff @(posedge clk) begin
    if (rst)
      fma_load <= '0;
    else
      fma_load <= {fma_load[3:0], active && issue};
  end

  scu_fp_fma u_fma (
    .clk     (clk),
    .test_en (scan_en),
    .load    (fma_load),
    .a       (fma_a),
    .b       (fma_b),
    .c       (fma_c),
    .y       (fma_y)
  );

  // d of Q waits here while the reciprocal of P runs
  logic recip_a_clk;
  logic recip_done;

  scu_clock_gate recip_a_gate (
    .clk     (clk),
    .en      (recip_load),
    .test_en (scan_en),
    .gclk    (recip_a_clk)
  );

  always_ff @(posedge recip_a_clk) begin
    recip_a <= fma_y;
  end

  scu_fp_recip_seq u_recip (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (recip_start),
    .a       (recip_a),
    .done    (recip_done),
    .y       (recip_y)
  );

  // Difference and result stash
  // Results shift in at stash[5]. While the interpolations load, the stash
  // rotates so that stash[0] always holds the next difference.
  logic stash_clk;
  logic stash_rotate;

  assign stash_rotate = (step >= 7'(STEP_LERP_P)) && (step < 7'(STEP_LERP_P + 6));

  scu_clock_gate stash_gate (
    .clk     (clk),
    .en      (stash_load),
    .test_en (scan_en),
    .gclk    (stash_clk)
  );

  always_ff @(posedge stash_clk) begin
    for (int i = 0; i < 5; i++)
      stash[i] <= stash[i + 1];
    stash[5] <= stash_rotate ? stash[0] : fma_y;
  end

  // --------------------------------------------------------------------------
  // Output assembly
  // --------------------------------------------------------------------------
  vertex_t point_p;
  vertex_t point_q;

  assign point_p = '{w: stash[2], z: FP_ZERO, y: stash[1], x: stash[0]};
  assign point_q = '{w: stash[5], z: FP_ZERO, y: stash[4], x: stash[3]};

  logic       emit;
  logic [1:0] slot0;
  logic [1:0] slot1;
  logic [1:0] slot2;
  clip_prim_t next_prim;

  assign emit = emit_pass || emit_first || emit_second;

  always_comb begin
    next_prim.mode      = held.mode;
    next_prim.part      = PART_WHOLE;
    next_prim.edge_mask = 3'b000;
    next_prim.vtx_mask  = 3'b000;
    next_prim.reserve   = held.reserve;
    slot0 = 2'd0;
    slot1 = 2'd1;
    slot2 = 2'd2;

    if (emit_pass) begin
      next_prim.reserve = held_unsplit;
    end else if (held_line) begin
      slot0 = held_line_behind[0] ? SRC_NEW : 2'd0;
      slot1 = held_line_behind[1] ? SRC_NEW : 2'd1;
    end else if (!held_one_behind) begin
      slot0 = held_a;
      slot1 = SRC_NEW;
      slot2 = SRC_NEW;
    end else if (emit_first) begin
      next_prim.part      = PART_FIRST;
      next_prim.edge_mask = 3'b100;
      slot0 = SRC_NEW;
      slot1 = held_b;
      slot2 = held_c;
    end else begin
      next_prim.part      = PART_SECOND;
      next_prim.edge_mask = 3'b001;
      next_prim.vtx_mask  = 3'b011;
      next_prim.reserve   = 3'd0;
      slot0 = SRC_NEW;
      slot1 = held_c;
      slot2 = SRC_NEW;
    end

    next_prim.v0 = (slot0 == SRC_NEW) ? point_p : held_vertex[slot0];
    next_prim.v1 = (slot1 == SRC_NEW) ? point_p : held_vertex[slot1];
    next_prim.v2 = (slot2 == SRC_NEW) ? point_q : held_vertex[slot2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      ret_count  <= 3'd0;
      book_valid <= 1'b0;
    end else begin
      out_valid  <= emit;
      book_valid <= emit_first;
      if (held_valid && held_reject)
        ret_count <= held.reserve;
      else if (emit_pass)
        ret_count <= held.reserve - held_unsplit;
      else
        ret_count <= 3'd0;
    end
  end

  logic out_clk;

  scu_clock_gate out_gate (
    .clk     (clk),
    .en      (emit),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_prim <= next_prim;
  end

  always_ff @(posedge clk) begin
    if (emit_first)
      book_records <= held.reserve;
  end

  // Nothing may arrive while the engine works, and each reciprocal is out
  // exactly when the schedule takes it
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && active));
      assert (busy == active);
      assert (!(active && ((step == 7'(STEP_START_Q)) || (step == 7'(STEP_T_Q)))) || recip_done);
    end
  end

endmodule
