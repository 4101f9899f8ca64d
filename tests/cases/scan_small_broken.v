// ============================================================================
// scan_small_broken.v
// Small netlist with three broken scan chains
// ============================================================================
// The netlist of scan_small.v with three faults: chain 6 has an SE pin tied
// low, chain 9 passes through a NAND gate, and chain 12 has a flop on the
// ring clock.

module gyula_scu (core_clk, ring_clk, core_rst_n, ring_rst_n, scan_en, scan_in, scan_out,
                  data_in, data_out);
  input core_clk;
  input ring_clk;
  input core_rst_n;
  input ring_rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input [1:0] data_in;
  output data_out;

  wire core_clk_tree;
  wire core_gated_clk;
  wire gate_enable;
  wire core_rst_inverted;
  wire ring_rst_inverted;
  wire core_sync_meta_q;
  wire core_sync_out_q;
  wire ring_sync_meta_q;
  wire ring_sync_out_q;
  wire chain1_q0, chain3_in, chain3_q0, chain3_q1, chain3_hold, chain3_q2;
  wire chain4_q0, chain4_between, chain5_q0, chain5_q1, chain6_q0, chain7_q0;
  wire chain8_q0, chain9_q0, chain9_q1, chain10_q0, chain12_q0, chain13_q0, chain13_q1;
  wire chain14_q0, chain14_q1;
  wire scan_enable_low, tie_high, chain9_through_gate;

  // Clocks
  BUFx4_ASAP7_75t_L core_clock_buffer (.A(core_clk), .Y(core_clk_tree));
  TIELOx1_ASAP7_75t_L gate_tie (.L(gate_enable));
  ICGx1_ASAP7_75t_R core_gate (.CLK(core_clk_tree), .ENA(gate_enable), .SE(scan_en), .GCLK(core_gated_clk));

  // Reset synchronizers
  INVx1_ASAP7_75t_L core_reset_inverter (.A(core_rst_n), .Y(core_rst_inverted));
  INVx1_ASAP7_75t_L ring_reset_inverter (.A(ring_rst_n), .Y(ring_rst_inverted));

  // Chain 0
  SDFHx1_ASAP7_75t_L core_sync_meta (.CLK(core_clk_tree), .D(core_rst_inverted), .SE(scan_en), .SI(scan_in[0]), .QN(core_sync_meta_q));
  SDFHx1_ASAP7_75t_L core_sync_out (.CLK(core_clk_tree), .D(core_sync_meta_q), .SE(scan_en), .SI(core_sync_meta_q), .QN(core_sync_out_q));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(core_gated_clk), .D(core_sync_out_q), .SE(scan_en), .SI(core_sync_out_q), .QN(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(core_gated_clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx2_ASAP7_75t_L chain1_flop1 (.CLK(core_clk_tree), .D(scan_out[0]), .SE(scan_en), .SI(chain1_q0), .QN(scan_out[1]));

  // Chain 2
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(core_clk_tree), .D(data_in[1]), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));

  // Chain 3
  BUFx2_ASAP7_75t_L chain3_in_buffer (.A(scan_in[3]), .Y(chain3_in));
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(core_gated_clk), .D(chain1_q0), .SE(scan_en), .SI(chain3_in), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(core_clk_tree), .D(scan_out[2]), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  HB1xp67_ASAP7_75t_L chain3_hold_buffer (.A(chain3_q1), .Y(chain3_hold));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(core_gated_clk), .D(chain3_q0), .SE(scan_en), .SI(chain3_hold), .QN(chain3_q2));
  SDFHx1_ASAP7_75t_L chain3_flop3 (.CLK(core_gated_clk), .D(chain3_q1), .SE(scan_en), .SI(chain3_q2), .QN(scan_out[3]));

  // Chain 4
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(core_gated_clk), .D(scan_out[3]), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  INVx1_ASAP7_75t_L chain4_inverter (.A(chain4_q0), .Y(chain4_between));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(core_gated_clk), .D(chain3_q2), .SE(scan_en), .SI(chain4_between), .QN(scan_out[4]));

  // Chain 5
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(core_clk_tree), .D(data_in[0]), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(core_clk_tree), .D(scan_out[4]), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(core_gated_clk), .D(chain4_q0), .SE(scan_en), .SI(chain5_q1), .QN(scan_out[5]));

  // Chain 6
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(core_gated_clk), .D(chain5_q1), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  TIELOx1_ASAP7_75t_L chain6_scan_enable_tie (.L(scan_enable_low));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(core_gated_clk), .D(data_in[1]), .SE(scan_enable_low), .SI(chain6_q0), .QN(scan_out[6]));

  // Chain 7
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(core_clk_tree), .D(scan_out[6]), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  INVx1_ASAP7_75t_L chain7_out_inverter (.A(chain7_q0), .Y(scan_out[7]));

  // Chain 8
  SDFHx1_ASAP7_75t_L chain8_flop0 (.CLK(core_clk_tree), .D(chain7_q0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  SDFHx1_ASAP7_75t_L chain8_flop1 (.CLK(core_gated_clk), .D(data_in[0]), .SE(scan_en), .SI(chain8_q0), .QN(scan_out[8]));

  // Chain 9
  SDFHx1_ASAP7_75t_L chain9_flop0 (.CLK(core_gated_clk), .D(scan_out[8]), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
  TIEHIx1_ASAP7_75t_L chain9_tie (.H(tie_high));
  NAND2xp5_ASAP7_75t_L chain9_gate (.A(chain9_q0), .B(tie_high), .Y(chain9_through_gate));
  SDFHx1_ASAP7_75t_L chain9_flop1 (.CLK(core_gated_clk), .D(chain8_q0), .SE(scan_en), .SI(chain9_through_gate), .QN(chain9_q1));
  SDFHx1_ASAP7_75t_L chain9_flop2 (.CLK(core_gated_clk), .D(chain9_q0), .SE(scan_en), .SI(chain9_q1), .QN(scan_out[9]));

  // Chain 10
  SDFHx1_ASAP7_75t_L chain10_flop0 (.CLK(core_clk_tree), .D(scan_out[9]), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
  SDFHx1_ASAP7_75t_L chain10_flop1 (.CLK(core_clk_tree), .D(chain9_q1), .SE(scan_en), .SI(chain10_q0), .QN(scan_out[10]));

  // Chain 11
  SDFHx1_ASAP7_75t_L chain11_flop0 (.CLK(core_gated_clk), .D(chain10_q0), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));

  // Chain 12
  SDFHx1_ASAP7_75t_L chain12_flop0 (.CLK(ring_clk), .D(scan_out[11]), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
  SDFHx1_ASAP7_75t_L chain12_flop1 (.CLK(core_clk_tree), .D(data_in[1]), .SE(scan_en), .SI(chain12_q0), .QN(scan_out[12]));

  // Chain 13
  SDFHx1_ASAP7_75t_L chain13_flop0 (.CLK(core_clk_tree), .D(scan_out[12]), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q0));
  SDFHx1_ASAP7_75t_L chain13_flop1 (.CLK(core_gated_clk), .D(chain12_q0), .SE(scan_en), .SI(chain13_q0), .QN(chain13_q1));
  SDFHx1_ASAP7_75t_L chain13_flop2 (.CLK(core_clk_tree), .D(chain13_q0), .SE(scan_en), .SI(chain13_q1), .QN(data_out));
  BUFx2_ASAP7_75t_L chain13_out_buffer (.A(data_out), .Y(scan_out[13]));

  // Chain 14
  SDFHx1_ASAP7_75t_L chain14_flop0 (.CLK(core_gated_clk), .D(chain13_q1), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q0));
  SDFHx1_ASAP7_75t_L chain14_flop1 (.CLK(core_clk_tree), .D(data_in[0]), .SE(scan_en), .SI(chain14_q0), .QN(chain14_q1));
  BUFx2_ASAP7_75t_L chain14_out_buffer (.A(chain14_q1), .Y(scan_out[14]));

  // Chain 15 on the ring clock
  SDFHx1_ASAP7_75t_L ring_sync_meta (.CLK(ring_clk), .D(ring_rst_inverted), .SE(scan_en), .SI(scan_in[15]), .QN(ring_sync_meta_q));
  SDFHx1_ASAP7_75t_L ring_sync_out (.CLK(ring_clk), .D(ring_sync_meta_q), .SE(scan_en), .SI(ring_sync_meta_q), .QN(ring_sync_out_q));
  SDFHx1_ASAP7_75t_L ring_flop2 (.CLK(ring_clk), .D(ring_sync_out_q), .SE(scan_en), .SI(ring_sync_out_q), .QN(scan_out[15]));

endmodule
