// ============================================================================
// scu_ring.sv
// Ring node, shadow registers and commit source
// ============================================================================

module scu_ring
  import scu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output config_t     hold_cfg,
  output logic [3:0]  hold_tag,
  output logic        req,
  input  logic        ack
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_live;

  // in_live marks the first cycle whose input sample was taken out of reset.
  // The cleared in_valid of that cycle is not a real idle flit, so it must not
  // satisfy the idle rule.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
      in_live  <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_live  <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Flit position and idle rule
  // --------------------------------------------------------------------------
  logic       synced;
  logic [1:0] flit_position;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      synced <= 1'b0;
    end else if (in_live && !in_valid) begin
      synced <= 1'b1;
    end
  end

  // flits since the last idle cycle, saturating at 3
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !in_valid) begin
      flit_position <= 2'd0;
    end else if (flit_position != 2'd3) begin
      flit_position <= flit_position + 2'd1;
    end
  end

  logic take;
  logic is_header;
  logic is_high;

  assign take      = in_valid && synced;
  assign is_header = take && (flit_position == 2'd0);
  assign is_high   = take && (flit_position == 2'd2);

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------
  logic       target;
  logic       write;
  logic [3:0] address;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      target <= 1'b0;
    end else if (is_header) begin
      target <= (in_data[15:10] == 6'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_header) begin
      write   <= in_data[9];
      address <= in_data[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Node stage
  // --------------------------------------------------------------------------
  // A flit leaves three ring cycles after it arrives, because the ports are
  // registered and the node stage gives a cut read one flit of look-ahead.
  // Every header leaves with its hop count decremented, that of a cut packet
  // included, since a cut is only known after the header has gone.
  logic        node_valid;
  logic [15:0] node_data;
  logic [1:0]  node_position;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= take;
    end
  end

  always_ff @(posedge ring_clk) begin
    node_position <= flit_position;
    if (is_header) begin
      node_data <= {in_data[15:10] - 6'd1, in_data[9:0]};
    end else begin
      node_data <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------
  localparam int SHADOW_COUNT = 9;

  config_t     config_default;
  logic [31:0] shadow [SHADOW_COUNT];
  logic        perform_write;
  logic [31:0] write_value;

  // Icarus cannot select members of a struct parameter, so the defaults are
  // read through a constant net.
  assign config_default = CONFIG_DEFAULT;

  // The low data flit sits in the node stage while the high one is at the
  // input, so the whole value is complete in this cycle.
  assign perform_write = is_high && target && write;
  assign write_value   = {in_data, node_data};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow[REG_MODE]      <= {27'd0, config_default.poly_mode, config_default.front_cw, config_default.cull_mode};
      shadow[REG_VP_XSCALE] <= config_default.vp_xscale;
      shadow[REG_VP_YSCALE] <= config_default.vp_yscale;
      shadow[REG_VP_XOFF]   <= config_default.vp_xoff;
      shadow[REG_VP_YOFF]   <= config_default.vp_yoff;
      shadow[REG_Z_SCALE]   <= config_default.z_scale;
      shadow[REG_Z_OFF]     <= config_default.z_off;
      shadow[REG_GUARD_X]   <= config_default.guard_x;
      shadow[REG_GUARD_Y]   <= config_default.guard_y;
    end else if (perform_write && (address < 4'(SHADOW_COUNT))) begin
      shadow[address] <= write_value;
    end
  end

  // --------------------------------------------------------------------------
  // Commit handshake source
  // --------------------------------------------------------------------------
  logic       ack_sync;
  logic       busy;
  logic       commit;
  logic [3:0] last_tag;
  logic [1:0] shadow_poly_mode;

  scu_sync #(.WIDTH(1)) ack_sync_inst (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Busy lasts until the synchronized acknowledge has fallen, so a commit can
  // never meet a stale acknowledge from the previous handshake.
  assign busy   = req || ack_sync;
  assign commit = perform_write && (address == REG_COMMIT) && !busy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      req <= 1'b0;
    end else if (commit) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      last_tag <= 4'd0;
    end else if (commit) begin
      last_tag <= write_value[3:0];
    end
  end

  // polygon mode 3 acts as fill
  assign shadow_poly_mode = (shadow[REG_MODE][4:3] == 2'd3) ? POLY_FILL : shadow[REG_MODE][4:3];

  // Hold set has no reset and changes only while the handshake is idle
  always_ff @(posedge ring_clk) begin
    if (commit) begin
      hold_cfg.cull_mode <= shadow[REG_MODE][1:0];
      hold_cfg.front_cw  <= shadow[REG_MODE][2];
      hold_cfg.poly_mode <= shadow_poly_mode;
      hold_cfg.vp_xscale <= shadow[REG_VP_XSCALE];
      hold_cfg.vp_yscale <= shadow[REG_VP_YSCALE];
      hold_cfg.vp_xoff   <= shadow[REG_VP_XOFF];
      hold_cfg.vp_yoff   <= shadow[REG_VP_YOFF];
      hold_cfg.z_scale   <= shadow[REG_Z_SCALE];
      hold_cfg.z_off     <= shadow[REG_Z_OFF];
      hold_cfg.guard_x   <= shadow[REG_GUARD_X];
      hold_cfg.guard_y   <= shadow[REG_GUARD_Y];
      hold_tag           <= write_value[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    if (address < 4'(SHADOW_COUNT)) begin
      read_value = shadow[address];
    end else if (address == REG_COMMIT) begin
      read_value = {24'd0, last_tag, 3'd0, busy};
    end else begin
      read_value = 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  logic read_low;
  logic read_high;

  // A read replaces its low data flit only when the high one follows at the
  // input, because a packet cut after the low flit must pass unchanged.
  assign read_low  = node_valid && target && !write && (node_position == 2'd1) && in_valid;
  assign read_high = node_valid && target && !write && (node_position == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= node_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_low) begin
      ring_out_data <= read_value[15:0];
    end else if (read_high) begin
      ring_out_data <= read_value[31:16];
    end else begin
      ring_out_data <= node_data;
    end
  end

endmodule
