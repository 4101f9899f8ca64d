// ============================================================================
// scu_config.sv
// Commit handshake sink, pending and active configuration
// ============================================================================

module scu_config
  import scu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_rst,
  input  logic       scan_en,
  input  config_t    hold_cfg,
  input  logic [3:0] hold_tag,
  input  logic       req,
  output logic       ack,
  output logic       pending_full,
  output logic [3:0] pending_tag,
  input  logic       apply,
  input  logic       discard,
  output config_t    active
);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  logic req_sync;

  scu_sync #(.WIDTH(1)) req_sync_inst (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  logic take;
  logic release_pending;

  // A high request seen out of both resets is taken as new. The hold set
  // cannot change while the request is high, so a repeated copy is the same
  // set. ring_rst is the core's own view of the ring reset: until the ring
  // reset has acted, the request and the hold set may hold power-up values,
  // so while it is high no request is taken and the pending set is emptied.
  // It stays high until after the ring domain has cleared the request.
  assign take            = req_sync && !ack && !pending_full && !ring_rst;
  assign release_pending = pending_full && (apply || discard);

  always_ff @(posedge clk) begin
    if (rst || ring_rst) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pending set
  // --------------------------------------------------------------------------
  config_t pending_cfg;

  always_ff @(posedge clk) begin
    if (rst || ring_rst) begin
      pending_full <= 1'b0;
    end else if (take) begin
      pending_full <= 1'b1;
    end else if (release_pending) begin
      pending_full <= 1'b0;
    end
  end

  // Hold set is stable while req_sync is high, so these paths cross clocks
  // without a synchronizer of their own.
  logic pending_clk;

  scu_clock_gate pending_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_cfg <= hold_cfg;
    pending_tag <= hold_tag;
  end

  // --------------------------------------------------------------------------
  // Active set
  // --------------------------------------------------------------------------
  logic active_load;
  logic active_clk;

  // Reset opens the gate so that the defaults load. The assembler raises
  // apply only the cycle after it has seen the pending set full, so the set
  // loads even when the ring reset empties the pending set at that edge.
  assign active_load = rst || apply;

  scu_clock_gate active_gate (
    .clk     (clk),
    .en      (active_load),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active <= CONFIG_DEFAULT;
    end else begin
      active <= pending_cfg;
    end
  end

endmodule
