// ============================================================================
// scu_plane.sv
// Plane pipeline, area reciprocal and four multiply-add lanes
// ============================================================================

module scu_plane
  import scu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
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
    .clk (clk),
    .a   (in_plane.area),
    .y   (reciprocal)
  );

  always_ff @(posedge clk) begin
    if (valid_delay[RECIP_LATENCY]) begin
      reciprocal_first <= reciprocal;
    end
    if (valid_delay[RECIP_LATENCY+2]) begin
      reciprocal_lane <= reciprocal_first;
    end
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
  logic [31:0] dx1_delay [3];
  logic [31:0] dy2_delay [3];
  logic [31:0] dx1_lane;
  logic [31:0] dy2_lane;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      z0_hold      <= in_plane.z0;
      z2_hold      <= in_plane.z2;
      q0_hold      <= in_plane.q0;
      q1_hold      <= in_plane.q1;
      q2_hold      <= in_plane.q2;
      dx2_first    <= in_plane.dx2;
      dy1_first    <= in_plane.dy1;
      dx1_delay[0] <= in_plane.dx1;
      dy2_delay[0] <= in_plane.dy2;
    end
    if (valid_delay[4]) begin
      dx2_lane     <= dx2_first;
      dy1_lane     <= dy1_first;
      dx1_delay[1] <= dx1_delay[0];
      dy2_delay[1] <= dy2_delay[0];
    end
    if (valid_delay[8]) begin
      dx1_delay[2] <= dx1_delay[1];
      dy2_delay[2] <= dy2_delay[1];
    end
    if (valid_delay[9]) begin
      dx1_lane <= dx1_delay[2];
      dy2_lane <= dy2_delay[2];
    end
  end

  // Differences from lane 0, held for step 2. Taps 4 and 6 line up dz2, dz1,
  // dq2 and dq1 with the issue order of step 2.
  logic [31:0] difference;
  logic [31:0] difference_delay [6];

  always_ff @(posedge clk) begin
    difference_delay[0] <= difference;
    for (int k = 1; k < 6; k++) begin
      difference_delay[k] <= difference_delay[k-1];
    end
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
    .issue        (valid_delay[3:0]),
    .multiplicand ({q2_hold, q1_hold, z2_hold, in_plane.z1}),
    .multiplier   ('0),
    .addend       ({negate(q0_hold), negate(q0_hold), negate(z0_hold), negate(in_plane.z0)}),
    .result       (difference)
  );

  // Step 1: pz1, pz2, pq1, pq2
  scu_plane_lane #(.STEP(1)) lane1 (
    .clk          (clk),
    .rst          (rst),
    .issue        (valid_delay[8:5]),
    .multiplicand ({difference, difference, difference, difference}),
    .multiplier   ({dy1_lane, dx2_lane, dy1_lane, dx2_lane}),
    .addend       ('0),
    .result       (product)
  );

  // Step 2: uz2, uz1, uq2, uq1
  scu_plane_lane #(.STEP(2)) lane2 (
    .clk          (clk),
    .rst          (rst),
    .issue        (valid_delay[13:10]),
    .multiplicand ({difference_delay[5], difference_delay[3], difference_delay[5], difference_delay[3]}),
    .multiplier   ({dy2_lane, dx1_lane, dy2_lane, dx1_lane}),
    .addend       ({negate(product), negate(product), negate(product), negate(product)}),
    .result       (update)
  );

  // Step 3: dzdy, dzdx, dqdy, dqdx
  scu_plane_lane #(.STEP(3)) lane3 (
    .clk          (clk),
    .rst          (rst),
    .issue        (valid_delay[18:15]),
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
  // output register loads every cycle and holds the right slot at t + 23.
  side_entry_t side_slot [SIDE_SLOTS];
  side_entry_t side_out;
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      if (in_valid) begin
        write_slot <= (write_slot == 3'(SIDE_SLOTS - 1)) ? '0 : write_slot + 3'd1;
      end
      if (valid_delay[LAT_PLANE-1]) begin
        read_slot <= (read_slot == 3'(SIDE_SLOTS - 1)) ? '0 : read_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SIDE_SLOTS; slot++) begin
      if (in_valid && write_slot == 3'(slot)) begin
        side_slot[slot] <= '{side: in_side, z0: in_plane.z0, q0: in_plane.q0};
      end
    end
    side_out <= side_slot[read_slot];
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic [31:0] dzdy;
  logic [31:0] dzdx;
  logic [31:0] dqdy;

  always_ff @(posedge clk) begin
    if (valid_delay[20]) begin
      dzdy <= gradient;
    end
    if (valid_delay[21]) begin
      dzdx <= gradient;
    end
    if (valid_delay[22]) begin
      dqdy <= gradient;
    end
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
