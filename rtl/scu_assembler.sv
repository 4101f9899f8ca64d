// ============================================================================
// scu_assembler.sv
// Index decode, primitive assembly and launch control
// ============================================================================

module scu_assembler
  import scu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Index stream port
  input  logic             idx_valid,
  output logic             idx_ready,
  input  logic [63:0]      idx_data,
  output logic             idx_release,

  // Vertex banks
  output logic             rd_en,
  output logic [9:0]       rd_index,
  input  logic [3:0]       bank_claim,
  input  vertex_t          rd_data,

  // Configuration
  input  config_t          active,
  input  logic             pending_full,
  input  logic [3:0]       pending_tag,
  output logic             apply,
  output logic             discard,

  // Clip feedback
  input  logic             clip_busy,
  input  logic [2:0]       clip_ret_count,
  input  logic             clip_book_valid,
  input  logic [2:0]       clip_book_records,
  input  logic             clip_out_valid,
  input  logic [1:0]       clip_out_part,
  input  prim_mode_t       clip_out_mode,

  // Credit returns
  input  logic [2:0]       exp_ret_count,
  input  logic             credit_return,

  // Assembled primitive
  output logic             out_valid,
  output asm_prim_t        out_prim
);

  localparam int BUFFER_DEPTH  = 4;
  localparam int CREDIT_WIDTH  = $clog2(RAST_CREDITS + 1);
  localparam int BOOK_WIDTH    = 8;
  localparam int SINCE_WIDTH   = $clog2(INTERVAL + 1);
  localparam int DRAIN_WIDTH   = $clog2(LATENCY + 1);
  localparam int SETTLE_CYCLES = 2;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The logic behind the port leaves and enters reset one cycle after the
  // shared reset, so idx_ready is low in exactly the cycles in which this
  // logic is held in reset.
  logic port_rst;

  always_ff @(posedge clk) begin
    port_rst <= rst;
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic        port_valid;
  logic        port_ready_seen;
  logic [1:0]  port_kind;
  logic [12:0] port_field;
  logic        beat_taken;

  always_ff @(posedge clk) begin
    port_valid      <= idx_valid;
    port_ready_seen <= idx_ready;
    port_kind       <= idx_data[63:62];
    port_field      <= idx_data[12:0];
  end

  assign beat_taken = port_valid & port_ready_seen;

  // --------------------------------------------------------------------------
  // Index buffer
  // --------------------------------------------------------------------------
  logic [14:0] buffer [BUFFER_DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  buffer_count;
  logic [2:0]  buffer_count_next;
  logic        pop;

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      buffer[write_ptr] <= {port_kind, port_field};
    end
  end

  assign buffer_count_next = buffer_count + 3'(beat_taken) - 3'(pop);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      buffer_count <= '0;
    end else begin
      write_ptr    <= write_ptr + 2'(beat_taken);
      read_ptr     <= read_ptr + 2'(pop);
      buffer_count <= buffer_count_next;
    end
  end

  // Ready is a register, so it must leave room for the beat that may be taken
  // this cycle and the one taken in the cycle it is raised for.
  always_ff @(posedge clk) begin
    idx_ready <= ~rst & ((4'(buffer_count_next) + 4'(idx_ready)) < 4'(BUFFER_DEPTH));
  end

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------
  logic [1:0]  head_kind;
  logic [12:0] head_field;
  logic        head_valid;
  logic        head_vertex;
  logic        head_restart;
  logic        head_header;
  logic        head_new_config;

  assign {head_kind, head_field} = buffer[read_ptr];

  assign head_valid      = buffer_count != '0;
  assign head_vertex     = head_kind == BEAT_INDEX && !head_field[10];
  assign head_restart    = head_kind == BEAT_INDEX && head_field[10];
  assign head_header     = head_kind == BEAT_HEADER;
  assign head_new_config = head_header && head_field[8];

  // --------------------------------------------------------------------------
  // Topology state
  // --------------------------------------------------------------------------
  logic [2:0] topology;
  logic [1:0] seen;        // index beats since header or restart, saturating at 2
  logic [1:0] phase;       // position modulo 3
  logic       odd;         // position modulo 2

  logic       act_last;
  logic       act_write_a;
  logic       act_write_b;
  logic       act_shift;
  logic       act_swap;
  logic [1:0] act_kind;

  always_comb begin
    act_last    = 1'b0;
    act_write_a = 1'b0;
    act_write_b = 1'b0;
    act_shift   = 1'b0;
    act_swap    = 1'b0;
    act_kind    = KIND_TRI;

    case (topology)
      TOPO_POINT_LIST: begin
        act_last = 1'b1;
        act_kind = KIND_POINT;
      end

      TOPO_LINE_LIST: begin
        act_kind    = KIND_LINE;
        act_write_a = !odd;
        act_last    = odd;
      end

      TOPO_LINE_STRIP: begin
        act_kind    = KIND_LINE;
        act_write_a = 1'b1;
        act_last    = seen != 2'd0;
      end

      TOPO_TRI_LIST: begin
        act_write_a = phase == 2'd0;
        act_write_b = phase == 2'd1;
        act_last    = phase == 2'd2;
      end

      // Odd strip triangles take their first two vertices in swapped order
      TOPO_TRI_STRIP: begin
        act_write_a = seen == 2'd0;
        act_write_b = seen != 2'd0;
        act_shift   = seen == 2'd2;
        act_last    = seen == 2'd2;
        act_swap    = odd;
      end

      TOPO_TRI_FAN: begin
        act_write_a = seen == 2'd0;
        act_write_b = seen != 2'd0;
        act_last    = seen == 2'd2;
      end

      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------
  logic [1:0] poly_mode;
  logic [2:0] act_reserve;
  logic [1:0] act_records;

  // Polygon mode 3 acts as fill
  assign poly_mode = (active.poly_mode == 2'd3) ? POLY_FILL : active.poly_mode;

  always_comb begin
    if (act_kind != KIND_TRI) begin
      act_reserve = 3'd1;
      act_records = 2'd1;
    end else if (poly_mode == POLY_FILL) begin
      act_reserve = 3'd2;
      act_records = 2'd1;
    end else begin
      act_reserve = 3'd4;
      act_records = 2'd3;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration sequence
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    CFG_RUN,
    CFG_DRAIN,
    CFG_WAIT,
    CFG_SETTLE
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic [1:0] settle_count;
  logic       settle_apply;
  logic       drained;

  // --------------------------------------------------------------------------
  // Read slot
  // --------------------------------------------------------------------------
  logic       slot_valid;
  logic [3:0] slot_bank;
  logic       slot_last;
  logic       slot_write_a;
  logic       slot_write_b;
  logic       slot_shift;
  logic       slot_swap;
  logic [1:0] slot_kind;
  logic [2:0] slot_reserve;
  logic [1:0] slot_records;

  logic       slot_free;
  logic       take_vertex;
  logic       take_other;
  logic       take_config;
  logic       launch_ok;
  logic       launch;

  logic       interval_ok;
  logic       credit_ge1;
  logic       credit_ge2;
  logic       credit_ge4;
  logic       credit_ok;
  logic       link_ok;
  logic [1:0] split_hold;

  always_comb begin
    case (slot_reserve)
      3'd4:    credit_ok = credit_ge4;
      3'd2:    credit_ok = credit_ge2;
      default: credit_ok = credit_ge1;
    endcase
  end

  assign launch_ok = interval_ok & credit_ok & link_ok & !clip_busy & !(|split_hold);

  assign rd_en  = slot_valid && !(|(slot_bank & bank_claim)) && (!slot_last || launch_ok);
  assign launch = rd_en & slot_last;

  assign slot_free   = !slot_valid || rd_en;
  assign take_vertex = cfg_state == CFG_RUN && head_valid && head_vertex && slot_free;
  assign take_other  = cfg_state == CFG_RUN && head_valid && !head_vertex && !head_new_config;
  assign take_config = cfg_state == CFG_SETTLE && settle_count == '0 && settle_apply;
  assign pop         = take_vertex | take_other | take_config;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      slot_valid <= 1'b0;
    end else if (take_vertex) begin
      slot_valid <= 1'b1;
    end else if (rd_en) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_vertex) begin
      rd_index     <= head_field[9:0];
      slot_last    <= act_last;
      slot_write_a <= act_write_a;
      slot_write_b <= act_write_b;
      slot_shift   <= act_shift;
      slot_swap    <= act_swap;
      slot_kind    <= act_kind;
      slot_reserve <= act_reserve;
      slot_records <= act_records;
      for (int b = 0; b < 4; b++) begin
        slot_bank[b] <= head_field[1:0] == 2'(b);
      end
    end
  end

  // Position and topology
  always_ff @(posedge clk) begin
    if (port_rst) begin
      topology <= TOPO_POINT_LIST;
      seen     <= '0;
      phase    <= '0;
      odd      <= 1'b0;
    end else if (take_config || (take_other && (head_header || head_restart))) begin
      if (head_header) begin
        topology <= head_field[2:0];
      end
      seen  <= '0;
      phase <= '0;
      odd   <= 1'b0;
    end else if (take_vertex) begin
      seen  <= (seen == 2'd2) ? seen : seen + 2'd1;
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      odd   <= !odd;
    end
  end

  // Release follows the read issue
  always_ff @(posedge clk) begin
    if (port_rst) begin
      idx_release <= 1'b0;
    end else begin
      idx_release <= rd_en;
    end
  end

  // --------------------------------------------------------------------------
  // Launch spacing
  // --------------------------------------------------------------------------
  logic [SINCE_WIDTH-1:0] since_launch;
  logic [SINCE_WIDTH-1:0] since_launch_next;

  always_comb begin
    if (launch) begin
      since_launch_next = SINCE_WIDTH'(1);
    end else if (since_launch < SINCE_WIDTH'(INTERVAL)) begin
      since_launch_next = since_launch + SINCE_WIDTH'(1);
    end else begin
      since_launch_next = since_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      since_launch <= SINCE_WIDTH'(INTERVAL);
      interval_ok  <= 1'b1;
    end else begin
      since_launch <= since_launch_next;
      interval_ok  <= since_launch_next >= SINCE_WIDTH'(INTERVAL);
    end
  end

  // --------------------------------------------------------------------------
  // Link credits
  // --------------------------------------------------------------------------
  logic [2:0]              exp_ret_q;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH:0]   credit_sum;
  logic [CREDIT_WIDTH:0]   credit_after_launch;
  logic [CREDIT_WIDTH:0]   credit_next;

  // Expander returns cross the block and take one more register. The credit
  // pulse comes straight from its port register, because every cycle of the
  // credit loop costs throughput at RAST_CREDITS.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      exp_ret_q <= '0;
    end else begin
      exp_ret_q <= exp_ret_count;
    end
  end

  assign credit_sum          = (CREDIT_WIDTH+1)'(credits) + (CREDIT_WIDTH+1)'(clip_ret_count)
                             + (CREDIT_WIDTH+1)'(exp_ret_q) + (CREDIT_WIDTH+1)'(credit_return);
  assign credit_after_launch = credit_sum - (CREDIT_WIDTH+1)'(slot_reserve);
  assign credit_next         = launch ? credit_after_launch : credit_sum;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      credits    <= CREDIT_WIDTH'(RAST_CREDITS);
      credit_ge1 <= 1'b1;
      credit_ge2 <= 1'b1;
      credit_ge4 <= 1'b1;
    end else begin
      credits    <= CREDIT_WIDTH'(credit_next);
      credit_ge1 <= credit_next >= (CREDIT_WIDTH+1)'(1);
      credit_ge2 <= credit_next >= (CREDIT_WIDTH+1)'(2);
      credit_ge4 <= credit_next >= (CREDIT_WIDTH+1)'(4);
    end
  end

  // No count above RAST_CREDITS. A credit pulse that the core reset discards
  // (one in the cycle in which core_rst_n falls, or later) can still pass the
  // credit port register and reach the sum in the two cycles before port_rst
  // rises. Each overflow is therefore judged one cycle later, and only if the
  // synchronized reset has not risen by then; the reload by port_rst makes
  // such a sum harmless.
  logic credit_over;

  assign credit_over = !port_rst && (credit_next > (CREDIT_WIDTH+1)'(RAST_CREDITS));

  assert property (@(posedge clk) disable iff (rst) !$past(credit_over));

  // --------------------------------------------------------------------------
  // Link booking
  // --------------------------------------------------------------------------
  // The counter holds the cycles until the link has sent every booked record,
  // so the link is free from cycle now + book_count. Every new value below is
  // one less than the booked figure because it is first seen a cycle later.
  logic [BOOK_WIDTH-1:0] book_count;
  logic [BOOK_WIDTH-1:0] book_next;
  logic [BOOK_WIDTH-1:0] book_base;
  logic [BOOK_WIDTH-1:0] book_launch;
  logic [BOOK_WIDTH-1:0] book_first;
  logic [BOOK_WIDTH-1:0] book_second;
  logic                  second_leaves;
  logic [1:0]            second_records;

  assign book_base = (book_count > BOOK_WIDTH'(LAT_CLIP_TO_BEAT)) ? book_count
                                                                  : BOOK_WIDTH'(LAT_CLIP_TO_BEAT);

  assign book_launch = BOOK_WIDTH'(LATENCY - 1) + BOOK_WIDTH'({slot_records, 2'b00});
  assign book_first  = book_base + BOOK_WIDTH'({clip_book_records, 2'b00}) - BOOK_WIDTH'(1);

  // The second part of a split pair is booked again when it leaves the clip,
  // with its own worst case (three lines when the first part has zero area).
  // The pair booking alone assumes the parts leave exactly one part spacing
  // apart, which the clip engine does not promise.
  assign second_leaves  = clip_out_valid && clip_out_part == PART_SECOND;
  assign second_records = (clip_out_mode.kind == KIND_TRI && clip_out_mode.poly_mode == POLY_LINE)
                        ? 2'd3 : 2'd1;
  assign book_second    = book_base + BOOK_WIDTH'({second_records, 2'b00}) - BOOK_WIDTH'(1);

  always_comb begin
    if (launch) begin
      book_next = book_launch;
    end else if (clip_book_valid) begin
      book_next = book_first;
    end else if (second_leaves) begin
      book_next = book_second;
    end else if (book_count != '0) begin
      book_next = book_count - BOOK_WIDTH'(1);
    end else begin
      book_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      book_count <= '0;
      link_ok    <= 1'b1;
    end else begin
      book_count <= book_next;
      link_ok    <= book_next <= BOOK_WIDTH'(LATENCY);
    end
  end

  // The clip holds the assembler while it books
  always_ff @(posedge clk) begin
    if (!port_rst) begin
      assert (!(launch && (clip_book_valid || second_leaves)));
    end
  end

  // --------------------------------------------------------------------------
  // Read control pipeline
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic       last;
    logic       write_a;
    logic       write_b;
    logic       shift;
    logic       swap;
    logic [1:0] kind;
    logic [2:0] reserve;
  } read_ctl_t;

  localparam int READ_STAGES = 3;

  logic      read_valid [READ_STAGES];
  read_ctl_t read_ctl   [READ_STAGES];

  always_ff @(posedge clk) begin
    if (port_rst) begin
      for (int s = 0; s < READ_STAGES; s++) begin
        read_valid[s] <= 1'b0;
      end
    end else begin
      read_valid[0] <= rd_en;
      for (int s = 1; s < READ_STAGES; s++) begin
        read_valid[s] <= read_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_ctl[0] <= '{
      last:    slot_last,
      write_a: slot_write_a,
      write_b: slot_write_b,
      shift:   slot_shift,
      swap:    slot_swap,
      kind:    slot_kind,
      reserve: slot_reserve
    };
    for (int s = 1; s < READ_STAGES; s++) begin
      read_ctl[s] <= read_ctl[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Vertex return
  // --------------------------------------------------------------------------
  read_ctl_t ret;
  logic      ret_valid;
  logic      new_behind;

  assign ret       = read_ctl[READ_STAGES-1];
  assign ret_valid = read_valid[READ_STAGES-1];

  // Behind the near plane: z < 0, so -0, negative denormals and NaN are not
  assign new_behind = rd_data.z[31]
                    && rd_data.z[30:23] != 8'h00
                    && !(rd_data.z[30:23] == 8'hFF && rd_data.z[22:0] != '0);

  // Held vertices for lists, strips and fans
  vertex_t held_a;
  vertex_t held_b;
  logic    held_a_behind;
  logic    held_b_behind;
  logic    held_a_load;
  logic    held_b_load;
  logic    held_a_clk;
  logic    held_b_clk;

  assign held_a_load = ret_valid & (ret.write_a | ret.shift);
  assign held_b_load = ret_valid & ret.write_b;

  scu_clock_gate held_a_gate (
    .clk     (clk),
    .en      (held_a_load),
    .test_en (scan_en),
    .gclk    (held_a_clk)
  );

  scu_clock_gate held_b_gate (
    .clk     (clk),
    .en      (held_b_load),
    .test_en (scan_en),
    .gclk    (held_b_clk)
  );

  always_ff @(posedge held_a_clk) begin
    held_a        <= ret.shift ? held_b : rd_data;
    held_a_behind <= ret.shift ? held_b_behind : new_behind;
  end

  always_ff @(posedge held_b_clk) begin
    held_b        <= rd_data;
    held_b_behind <= new_behind;
  end

  // --------------------------------------------------------------------------
  // Primitive build
  // --------------------------------------------------------------------------
  vertex_t   build_v0;
  vertex_t   build_v1;
  logic      build_split;
  logic      build_load;
  logic      out_clk;
  asm_prim_t build_prim;

  always_comb begin
    case (ret.kind)
      KIND_POINT: begin
        build_v0    = rd_data;
        build_v1    = rd_data;
        build_split = 1'b0;
      end
      KIND_LINE: begin
        build_v0    = held_a;
        build_v1    = rd_data;
        build_split = held_a_behind ^ new_behind;
      end
      default: begin
        build_v0    = ret.swap ? held_b : held_a;
        build_v1    = ret.swap ? held_a : held_b;
        build_split = (held_a_behind | held_b_behind | new_behind)
                    & !(held_a_behind & held_b_behind & new_behind);
      end
    endcase
  end

  // Lines and points repeat their last vertex in the unused slots
  assign build_prim = '{
    mode: '{
      kind:      ret.kind,
      poly_mode: poly_mode,
      cull_mode: active.cull_mode,
      front_cw:  active.front_cw
    },
    reserve: ret.reserve,
    v2:      rd_data,
    v1:      build_v1,
    v0:      build_v0
  };

  assign build_load = ret_valid & ret.last;

  scu_clock_gate out_gate (
    .clk     (clk),
    .en      (build_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_prim <= build_prim;
  end

  // The clip's busy is registered and rises two cycles after the build, so
  // launches are held here while the split primitive is in the output
  // register and in the clip's input register.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      out_valid  <= 1'b0;
      split_hold <= '0;
    end else begin
      out_valid  <= build_load;
      split_hold <= {split_hold[0], build_load & build_split};
    end
  end

  // Split window check
  // The window runs from the build until the first cycle after it in which
  // the clip's busy has been seen and has fallen again.
  logic split_pending;
  logic split_busy_seen;
  logic split_window;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      split_pending   <= 1'b0;
      split_busy_seen <= 1'b0;
    end else if (build_load && build_split) begin
      split_pending   <= 1'b1;
      split_busy_seen <= 1'b0;
    end else if (split_pending && clip_busy) begin
      split_busy_seen <= 1'b1;
    end else if (split_pending && split_busy_seen) begin
      split_pending   <= 1'b0;
      split_busy_seen <= 1'b0;
    end
  end

  assign split_window = (build_load && build_split)
                     || (split_pending && !(split_busy_seen && !clip_busy));

  always_ff @(posedge clk) begin
    if (!port_rst) begin
      assert (!(launch && split_window));
    end
  end

  // --------------------------------------------------------------------------
  // Drain and configuration apply
  // --------------------------------------------------------------------------
  // The timer restarts at every launch and while a split is in progress. A
  // primitive launched in cycle t has left the expander by t + LATENCY.
  logic [DRAIN_WIDTH-1:0] drain_count;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      drain_count <= '0;
    end else if (launch || clip_busy || (|split_hold)) begin
      drain_count <= DRAIN_WIDTH'(LATENCY);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - DRAIN_WIDTH'(1);
    end
  end

  assign drained = drain_count == '0 && !clip_busy && !(|split_hold) && !slot_valid;

  // Apply and discard are given two cycles to empty the pending set before it
  // is looked at again.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      cfg_state    <= CFG_RUN;
      settle_count <= '0;
      settle_apply <= 1'b0;
      apply        <= 1'b0;
      discard      <= 1'b0;
    end else begin
      apply   <= 1'b0;
      discard <= 1'b0;

      case (cfg_state)
        CFG_RUN: begin
          if (head_valid && head_new_config) begin
            cfg_state <= CFG_DRAIN;
          end
        end

        CFG_DRAIN: begin
          if (drained) begin
            cfg_state <= CFG_WAIT;
          end
        end

        CFG_WAIT: begin
          if (pending_full) begin
            settle_apply <= pending_tag == head_field[12:9];
            apply        <= pending_tag == head_field[12:9];
            discard      <= pending_tag != head_field[12:9];
            settle_count <= 2'(SETTLE_CYCLES);
            cfg_state    <= CFG_SETTLE;
          end
        end

        default: begin
          if (settle_count != '0) begin
            settle_count <= settle_count - 2'd1;
          end else if (settle_apply) begin
            cfg_state <= CFG_RUN;
          end else begin
            cfg_state <= CFG_WAIT;
          end
        end
      endcase
    end
  end

endmodule
