// ============================================================================
// gyula_scu.sv
// Primitive setup and cull unit, top level
// ============================================================================

module gyula_scu
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [9:0]   vtx_index,
  input  logic [127:0] vtx_data,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [63:0]  idx_data,
  output logic         idx_release,

  output logic         rast_valid,
  output logic [159:0] rast_data,
  input  logic         rast_credit,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst;
  logic ring_rst;

  scu_reset_sync core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  scu_reset_sync ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // The core's own view of the ring reset. The ring pin enters a second
  // reset synchronizer on core_clk, so that the core sees the ring reset
  // without relying on any ring-domain register, which may still hold its
  // power-up value. While it is high the configuration takes no commit
  // request and empties its pending set.
  logic ring_rst_core;

  scu_reset_sync ring_reset_core_sync (
    .clk   (core_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst_core)
  );

  // Chains are stitched by the flow, which reconnects these pins
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Vertex storage
  // --------------------------------------------------------------------------
  logic        read_enable;
  logic [9:0]  read_index;
  logic [3:0]  bank_claim;
  vertex_t     read_vertex;

  scu_vertex_store vertex_store (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready),
    .vtx_index  (vtx_index),
    .vtx_data   (vtx_data),
    .rd_en      (read_enable),
    .rd_index   (read_index),
    .bank_claim (bank_claim),
    .rd_data    (read_vertex)
  );

  // --------------------------------------------------------------------------
  // Credit return port
  // --------------------------------------------------------------------------
  logic credit_port;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_port <= 1'b0;
    end else begin
      credit_port <= rast_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Assembler
  // --------------------------------------------------------------------------
  config_t     active_cfg;
  logic        pending_full;
  logic [3:0]  pending_tag;
  logic        cfg_apply;
  logic        cfg_discard;

  logic        asm_valid;
  asm_prim_t   asm_prim;

  logic        clip_busy;
  logic        clip_valid;
  clip_prim_t  clip_prim;
  logic [2:0]  clip_ret_count;
  logic        clip_book_valid;
  logic [2:0]  clip_book_records;

  logic [2:0]  exp_ret_count;

  scu_assembler assembler (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .idx_valid         (idx_valid),
    .idx_ready         (idx_ready),
    .idx_data          (idx_data),
    .idx_release       (idx_release),
    .rd_en             (read_enable),
    .rd_index          (read_index),
    .bank_claim        (bank_claim),
    .rd_data           (read_vertex),
    .active            (active_cfg),
    .pending_full      (pending_full),
    .pending_tag       (pending_tag),
    .apply             (cfg_apply),
    .discard           (cfg_discard),
    .clip_busy         (clip_busy),
    .clip_ret_count    (clip_ret_count),
    .clip_book_valid   (clip_book_valid),
    .clip_book_records (clip_book_records),
    .clip_out_valid    (clip_valid),
    .clip_out_part     (clip_prim.part),
    .clip_out_mode     (clip_prim.mode),
    .exp_ret_count     (exp_ret_count),
    .credit_return     (credit_port),
    .out_valid         (asm_valid),
    .out_prim          (asm_prim)
  );

  // --------------------------------------------------------------------------
  // Clip, divide and edge
  // --------------------------------------------------------------------------
  scu_clip clip (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (asm_valid),
    .in_prim      (asm_prim),
    .busy         (clip_busy),
    .out_valid    (clip_valid),
    .out_prim     (clip_prim),
    .ret_count    (clip_ret_count),
    .book_valid   (clip_book_valid),
    .book_records (clip_book_records)
  );

  logic       div_valid;
  div_prim_t  div_prim;

  scu_divide divide (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .cfg       (active_cfg),
    .in_valid  (clip_valid),
    .in_prim   (clip_prim),
    .out_valid (div_valid),
    .out_prim  (div_prim)
  );

  logic        edge_valid;
  plane_in_t   edge_plane;
  edge_side_t  edge_side;
  logic        edge_pair_valid;
  logic        edge_pair_drop;
  logic        edge_pair_back;
  logic        edge_pair_first_zero;
  logic        edge_pair_second_zero;

  scu_edge edge_stage (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (div_valid),
    .in_prim          (div_prim),
    .out_valid        (edge_valid),
    .out_plane        (edge_plane),
    .out_side         (edge_side),
    .pair_valid       (edge_pair_valid),
    .pair_drop        (edge_pair_drop),
    .pair_back        (edge_pair_back),
    .pair_first_zero  (edge_pair_first_zero),
    .pair_second_zero (edge_pair_second_zero)
  );

  // --------------------------------------------------------------------------
  // Distance stage, edge stage to lanes
  // --------------------------------------------------------------------------
  // The pair decision crosses with the primitive. It still reaches the
  // expander well ahead of either part of the pair.
  logic        xfer_valid;
  plane_in_t   xfer_plane;
  edge_side_t  xfer_side;
  logic        xfer_pair_valid;
  logic        xfer_pair_drop;
  logic        xfer_pair_back;
  logic        xfer_pair_first_zero;
  logic        xfer_pair_second_zero;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      xfer_valid      <= 1'b0;
      xfer_pair_valid <= 1'b0;
    end else begin
      xfer_valid      <= edge_valid;
      xfer_pair_valid <= edge_pair_valid;
    end
  end

  logic xfer_clk;
  logic xfer_pair_clk;

  scu_clock_gate xfer_gate (
    .clk     (core_clk),
    .en      (edge_valid),
    .test_en (scan_en),
    .gclk    (xfer_clk)
  );

  scu_clock_gate xfer_pair_gate (
    .clk     (core_clk),
    .en      (edge_pair_valid),
    .test_en (scan_en),
    .gclk    (xfer_pair_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_plane <= edge_plane;
    xfer_side  <= edge_side;
  end

  always_ff @(posedge xfer_pair_clk) begin
    xfer_pair_drop        <= edge_pair_drop;
    xfer_pair_back        <= edge_pair_back;
    xfer_pair_first_zero  <= edge_pair_first_zero;
    xfer_pair_second_zero <= edge_pair_second_zero;
  end

  // --------------------------------------------------------------------------
  // Planes, expander and output
  // --------------------------------------------------------------------------
  logic        plane_valid;
  plane_out_t  plane_out;
  edge_side_t  plane_side;

  scu_plane plane (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (xfer_valid),
    .in_plane  (xfer_plane),
    .in_side   (xfer_side),
    .out_valid (plane_valid),
    .out_plane (plane_out),
    .out_side  (plane_side)
  );

  logic         rec_valid;
  logic [511:0] rec_data;

  scu_expander expander (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (plane_valid),
    .in_plane         (plane_out),
    .in_side          (plane_side),
    .pair_valid       (xfer_pair_valid),
    .pair_drop        (xfer_pair_drop),
    .pair_back        (xfer_pair_back),
    .pair_first_zero  (xfer_pair_first_zero),
    .pair_second_zero (xfer_pair_second_zero),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .ret_count        (exp_ret_count)
  );

  scu_output output_stage (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rast_valid (rast_valid),
    .rast_data  (rast_data)
  );

  // --------------------------------------------------------------------------
  // Ring and configuration
  // --------------------------------------------------------------------------
  config_t    hold_cfg;
  logic [3:0] hold_tag;
  logic       commit_req;
  logic       commit_ack;

  scu_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .hold_cfg       (hold_cfg),
    .hold_tag       (hold_tag),
    .req            (commit_req),
    .ack            (commit_ack)
  );

  scu_config config_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .ring_rst     (ring_rst_core),
    .scan_en      (scan_en),
    .hold_cfg     (hold_cfg),
    .hold_tag     (hold_tag),
    .req          (commit_req),
    .ack          (commit_ack),
    .pending_full (pending_full),
    .pending_tag  (pending_tag),
    .apply        (cfg_apply),
    .discard      (cfg_discard),
    .active       (active_cfg)
  );

endmodule
