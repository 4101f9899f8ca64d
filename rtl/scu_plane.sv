// ============================================================================
// scu_plane.sv
// Plane pipeline, area reciprocal and four multiply-add lanes
// ============================================================================

module scu_plane
  import scu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       in_valid,
  input  plane_in_t  in_plane,
  input  edge_side_t in_side,
  output logic       out_valid,
  output plane_out_t out_plane,
  output edge_side_t out_side
);

  // Lane k runs step k, and operation i of the step issues at t + 5k + i.
  // Every operand register below is loaded by a tap of the valid delay line
  // no earlier than the last use of its previous contents, which holds for
  // any launch spacing of at least four cycles.
  localparam int BUILT_LANES = 4;
  localparam int SIDE_SLOTS  = 6;

  typedef struct packed {
    edge_side_t  side;
    logic [31:0] z0;
    logic [31:0] q0;
  } side_entry_t;

  function automatic logic [31:0] negate(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Valid delay line
  // --------------------------------------------------------------------------
  logic [LAT_PLANE:0] valid_delay;

  assign valid_delay[0] = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay[LAT_PLANE:1] <= '0;
    end else begin
      valid_delay[LAT_PLANE:1] <= valid_delay[LAT_PLANE-1:0];
    end
  end

  assign out_valid = valid_delay[LAT_PLANE];

  // --------------------------------------------------------------------------
  // Area reciprocal
  // --------------------------------------------------------------------------
  logic [31:0] reciprocal;
  logic [31:0] reciprocal_first;
  logic [31:0] reciprocal_lane;

  scu_fp_recip area_reciprocal (
    .clk     (clk),
    .test_en (scan_en),
    .load    (valid_delay[RECIP_LATENCY-1:0]),
    .a       (in_plane.area),
    .y       (reciprocal)
  );

  logic first_clk;
  logic lane_clk;

  scu_clock_gate reciprocal_first_gate (
    .clk     (clk),
    .en      (valid_delay[RECIP_LATENCY]),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  scu_clock_gate reciprocal_lane_gate (
    .clk     (clk),
    .en      (valid_delay[RECIP_LATENCY+2]),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge first_clk) begin
    reciprocal_first <= reciprocal;
  end

  always_ff @(posedge lane_clk) begin
    reciprocal_lane <= reciprocal_first;
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------
  logic [31:0] z0_hold;
  logic [31:0] z2_hold;
  logic [31:0] q0_hold;
  logic [31:0] q1_hold;
  logic [31:0] q2_hold;
  logic [31:0] dx2_first;
  logic [31:0] dy1_first;
  logic [31:0] dx2_lane;
  logic [31:0] dy1_lane;
  logic [31:0] dx1_first;
  logic [31:0] dy2_first;
  logic [31:0] dx1_middle;
  logic [31:0] dy2_middle;
  logic [31:0] dx1_late;
  logic [31:0] dy2_late;
  logic [31:0] dx1_lane;
  logic [31:0] dy2_lane;

  // Operand registers load on gated clocks, one gate for each tap
  logic       input_clk;
  logic [2:0] tap_clk;

  scu_clock_gate input_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  scu_clock_gate tap4_gate (
    .clk     (clk),
    .en      (valid_delay[4]),
    .test_en (scan_en),
    .gclk    (tap_clk[0])
  );

  scu_clock_gate tap8_gate (
    .clk     (clk),
    .en      (valid_delay[8]),
    .test_en (scan_en),
    .gclk    (tap_clk[1])
  );

  scu_clock_gate tap9_gate (
    .clk     (clk),
    .en      (valid_delay[9]),
    .test_en (scan_en),
    .gclk    (tap_clk[2])
  );

  always_ff @(posedge input_clk) begin
    z0_hold      <= in_plane.z0;
    z2_hold      <= in_plane.z2;
    q0_hold      <= in_plane.q0;
    q1_hold      <= in_plane.q1;
    q2_hold      <= in_plane.q2;
    dx2_first    <= in_plane.dx2;
    dy1_first    <= in_plane.dy1;
    dx1_first    <= in_plane.dx1;
    dy2_first    <= in_plane.dy2;
  end

  always_ff @(posedge tap_clk[0]) begin
    dx2_lane     <= dx2_first;
    dy1_lane     <= dy1_first;
    dx1_middle <= dx1_first;
    dy2_middle <= dy2_first;
  end

  always_ff @(posedge tap_clk[1]) begin
    dx1_late <= dx1_middle;
    dy2_late <= dy2_middle;
  end

  always_ff @(posedge tap_clk[2]) begin
    dx1_lane <= dx1_late;
    dy2_lane <= dy2_late;
  end

  // Differences from lane 0, held for step 2. Taps 4 and 6 line up dz2, dz1,
  // dq2 and dq1 with the issue order of step 2.
  logic [31:0] difference;
  logic [31:0] difference_delay [6];

  // Register k shifts only in the four cycles in which its input carries the
  // differences of one primitive. Every register skips the same idle cycles
  // as the one before it, so the taps read what a free shift would hold.
  // Bit k of shift_window equals the OR of valid_delay[k+8:k+5]. It is
  // registered from the taps one cycle earlier so that each shift enable
  // comes straight from a flop.
  logic [5:0] shift_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_window <= '0;
    end else begin
      shift_window <= {shift_window[4:0], |valid_delay[7:4]};
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_difference
    logic        shift_clk;
    logic [31:0] held;

    scu_clock_gate shift_gate (
      .clk     (clk),
      .en      (shift_window[k]),
      .test_en (scan_en),
      .gclk    (shift_clk)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge shift_clk) begin
        held <= difference;
      end
    end else begin : g_next
      always_ff @(posedge shift_clk) begin
        held <= difference_delay[k-1];
      end
    end

    assign difference_delay[k] = held;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [31:0] product;
  logic [31:0] update;
  logic [31:0] gradient;

  // Step 0: dz1, dz2, dq1, dq2
  scu_plane_lane #(.STEP(0)) lane0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (valid_delay[7:0]),
    .issue_next   (valid_delay[2:0]),
    .multiplicand ({q2_hold, q1_hold, z2_hold, in_plane.z1}),
    .multiplier   ('0),
    .addend       ({negate(q0_hold), negate(q0_hold), negate(z0_hold), negate(in_plane.z0)}),
    .result       (difference)
  );

  // Step 1: pz1, pz2, pq1, pq2
  scu_plane_lane #(.STEP(1)) lane1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (valid_delay[12:5]),
    .issue_next   (valid_delay[7:5]),
    .multiplicand ({difference, difference, difference, difference}),
    .multiplier   ({dy1_lane, dx2_lane, dy1_lane, dx2_lane}),
    .addend       ('0),
    .result       (product)
  );

  // Step 2: uz2, uz1, uq2, uq1
  scu_plane_lane #(.STEP(2)) lane2 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (valid_delay[17:10]),
    .issue_next   (valid_delay[12:10]),
    .multiplicand ({difference_delay[5], difference_delay[3], difference_delay[5], difference_delay[3]}),
    .multiplier   ({dy2_lane, dx1_lane, dy2_lane, dx1_lane}),
    .addend       ({negate(product), negate(product), negate(product), negate(product)}),
    .result       (update)
  );

  // Step 3: dzdy, dzdx, dqdy, dqdx
  scu_plane_lane #(.STEP(3)) lane3 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .issue        (valid_delay[22:15]),
    .issue_next   (valid_delay[17:15]),
    .multiplicand ({update, update, update, update}),
    .multiplier   ({reciprocal_lane, reciprocal_lane, reciprocal_lane, reciprocal_lane}),
    .addend       ('0),
    .result       (gradient)
  );

  // The schedule above is written for four lanes
  assert property (@(posedge clk) LANES == BUILT_LANES);

  // --------------------------------------------------------------------------
  // Sideband slots
  // --------------------------------------------------------------------------
  // At most six primitives are in flight, because a slot written at t is read
  // at t + 22 and the sixth later launch writes no earlier than t + 24. The
  // output register takes the slot at t + 22 and holds it.
  // The write pointer is one-hot so that each slot enable is a single AND of
  // two flops, because the gate latches its enable early by the insertion
  // delay of its clock subtree.
  side_entry_t           side_slot [SIDE_SLOTS];
  side_entry_t           side_out;
  logic [SIDE_SLOTS-1:0] write_slot;
  logic [2:0]            read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= SIDE_SLOTS'(1);
      read_slot  <= '0;
    end else begin
      if (in_valid) begin
        write_slot <= {write_slot[SIDE_SLOTS-2:0], write_slot[SIDE_SLOTS-1]};
      end
      if (valid_delay[LAT_PLANE-1]) begin
        read_slot <= (read_slot == 3'(SIDE_SLOTS - 1)) ? '0 : read_slot + 3'd1;
      end
    end
  end

  // Each slot loads on its own gated clock, which saves an enable mux on
  // every bit because the library has no enable flop
  for (genvar slot = 0; slot < SIDE_SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    side_entry_t entry;

    scu_clock_gate slot_gate (
      .clk     (clk),
      .en      (in_valid && write_slot[slot]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= '{side: in_side, z0: in_plane.z0, q0: in_plane.q0};
    end

    assign side_slot[slot] = entry;
  end

  logic out_clk;

  scu_clock_gate out_gate (
    .clk     (clk),
    .en      (valid_delay[LAT_PLANE-1]),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    side_out <= side_slot[read_slot];
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic [31:0] dzdy;
  logic [31:0] dzdx;
  logic [31:0] dqdy;

  logic [2:0] result_clk;

  for (genvar k = 0; k < 3; k++) begin : g_result_gate
    scu_clock_gate result_gate (
      .clk     (clk),
      .en      (valid_delay[20 + k]),
      .test_en (scan_en),
      .gclk    (result_clk[k])
    );
  end

  always_ff @(posedge result_clk[0]) begin
    dzdy <= gradient;
  end

  always_ff @(posedge result_clk[1]) begin
    dzdx <= gradient;
  end

  always_ff @(posedge result_clk[2]) begin
    dqdy <= gradient;
  end

  assign out_plane = '{
    dqdy: dqdy,
    dqdx: gradient,
    q0:   side_out.q0,
    dzdy: dzdy,
    dzdx: dzdx,
    z0:   side_out.z0
  };
  assign out_side = side_out.side;

endmodule
