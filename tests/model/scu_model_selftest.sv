// ============================================================================
// scu_model_selftest.sv
// Hand-computed checks of the reference model
// ============================================================================

module scu_model_selftest;

  import scu_pkg::*;
  import scu_model_pkg::*;

  int passed = 0;
  int failed = 0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic check(string name, logic [511:0] got, logic [511:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
      $display("  got  %h", got);
      $display("  want %h", want);
    end
  endtask

  task automatic check32(string name, logic [31:0] got, logic [31:0] want);
    check(name, 512'(got), 512'(want));
  endtask

  task automatic check_int(string name, int got, int want);
    check(name, 512'(got), 512'(want));
  endtask

  // Record built from the field table of the specification, bit by bit
  function automatic logic [511:0] record(
      logic [23:0] x0, logic [23:0] y0,
      logic [24:0] a0, logic [24:0] b0, logic [24:0] a1, logic [24:0] b1,
      logic [24:0] a2, logic [24:0] b2, logic [50:0] area,
      logic [1:0] kind, logic [1:0] element, logic back, logic expanded,
      logic [31:0] z0, logic [31:0] dzdx, logic [31:0] dzdy,
      logic [31:0] q0, logic [31:0] dqdx, logic [31:0] dqdy);
    logic [511:0] bits;
    bits           = '0;
    bits[23:0]     = x0;
    bits[47:24]    = y0;
    bits[72:48]    = a0;
    bits[97:73]    = b0;
    bits[122:98]   = a1;
    bits[147:123]  = b1;
    bits[172:148]  = a2;
    bits[197:173]  = b2;
    bits[248:198]  = area;
    bits[250:249]  = kind;
    bits[252:251]  = element;
    bits[253]      = back;
    bits[254]      = expanded;
    bits[287:256]  = z0;
    bits[319:288]  = dzdx;
    bits[351:320]  = dzdy;
    bits[383:352]  = q0;
    bits[415:384]  = dqdx;
    bits[447:416]  = dqdy;
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  function automatic logic [63:0] header(logic [2:0] topology, logic new_config,
                                         logic [3:0] tag);
    return {2'b01, 49'd0, tag, new_config, 5'd0, topology};
  endfunction

  function automatic logic [63:0] index(logic [9:0] slot);
    return {2'b00, 51'd0, 1'b0, slot};
  endfunction

  function automatic logic [63:0] restart();
    return {2'b00, 51'd0, 1'b1, 10'd0};
  endfunction

  // Viewport 512 x clip + 512 in x and y, so clip -1..1 maps to pixels 0..1024.
  function automatic config_t viewport(logic [1:0] poly_mode, logic [1:0] cull_mode,
                                       logic front_cw);
    config_t settings;
    settings           = CONFIG_DEFAULT;
    settings.vp_xscale = 32'h4400_0000;
    settings.vp_yscale = 32'h4400_0000;
    settings.vp_xoff   = 32'h4400_0000;
    settings.vp_yoff   = 32'h4400_0000;
    settings.poly_mode = poly_mode;
    settings.cull_mode = cull_mode;
    settings.front_cw  = front_cw;
    return settings;
  endfunction

  function automatic scu_model start_draw(logic [2:0] topology, config_t settings);
    scu_model model;
    model = new();
    model.set_config(settings);
    model.commit(4'd1);
    model.push_index_beat(header(topology, 1'b1, 4'd1));
    return model;
  endfunction

  // Right triangle: pixels (512,512) (768,512) (512,768), z 0.25 0.5 0.75, w 1
  function automatic void load_right_triangle(scu_model model);
    model.write_vertex(10'd0, 32'h0000_0000, 32'h0000_0000, 32'h3E80_0000, 32'h3F80_0000);
    model.write_vertex(10'd1, 32'h3F00_0000, 32'h0000_0000, 32'h3F00_0000, 32'h3F80_0000);
    model.write_vertex(10'd2, 32'h0000_0000, 32'h3F00_0000, 32'h3F40_0000, 32'h3F80_0000);
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    scu_model         model;
    expected_record_t got;
    logic [511:0]     want;
    logic [3:0][159:0] beats;

    // fma: (1 + 2^-23)^2 - (1 + 2^-22) is exactly 2^-46, which a separately
    // rounded product would lose
    check32("fma single rounding", fp_fma(32'h3F80_0001, 32'h3F80_0001, 32'hBF80_0002),
          32'h2880_0000);
    // (1 - 2^-24) x 2^-126 = 2^-126 - 2^-150 needs no rounding at 24 bits and
    // lies below 2^-126, so it flushes (gradual underflow would give 0x00800000)
    check32("mul flush below min", fp_mul(32'h3F7F_FFFF, 32'h0080_0000), 32'h0000_0000);
    check32("mul flush sign", fp_mul(32'hBF7F_FFFF, 32'h0080_0000), 32'h8000_0000);
    // (1 + 2^-23)(1 - 2^-23) x 2^-126 = 2^-126 (1 - 2^-46) rounds up to 2^-126
    // before the flush test
    check32("mul round into normal", fp_mul(32'h0080_0001, 32'h3F7F_FFFE), 32'h0080_0000);
    check32("mul overflow", fp_mul(32'h7F7F_FFFF, 32'h4000_0000), 32'h7F80_0000);
    check32("fma inf x 0", fp_fma(32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000), 32'h7FC0_0000);
    check32("fma inf - inf", fp_fma(32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000), 32'h7FC0_0000);
    check32("fma nan canonical", fp_fma(32'hFFC1_2345, 32'h3F80_0000, 32'h0000_0000),
          32'h7FC0_0000);
    check32("sub exact zero", fp_sub(32'h3F80_0000, 32'h3F80_0000), 32'h0000_0000);
    check32("fma -0 + -0", fp_fma(32'h8000_0000, 32'h3F80_0000, 32'h8000_0000), 32'h8000_0000);
    check32("mul -0", fp_mul(32'h8000_0000, 32'h3F80_0000), 32'h8000_0000);
    check32("mul +0 x -1", fp_mul(32'h0000_0000, 32'hBF80_0000), 32'h8000_0000);
    // denormals read as zeros of their own sign
    check32("denormal product -", fp_fma(32'h8000_0001, 32'h3F80_0000, 32'h8000_0000),
          32'h8000_0000);
    check32("denormal product +", fp_fma(32'h0000_0001, 32'h3F80_0000, 32'h8000_0000),
          32'h0000_0000);
    check32("denormal addend", fp_fma(32'h3F80_0000, 32'h3F80_0000, 32'h0040_0000),
          32'h3F80_0000);

    // recip: 1/3 = 0x2AAAAA.AA... x 2^-25, round and sticky bits set, rounds up
    check32("recip 3", fp_recip(32'h4040_0000), 32'h3EAA_AAAB);
    // 1/(1 + 2^-23) = 1 - 2^-23 + 2^-46 - ..., fraction 0x7FFFFE, rest below half
    check32("recip 1+ulp", fp_recip(32'h3F80_0001), 32'h3F7F_FFFE);
    // 1/(2 - 2^-23) = 0.5 (1 + 2^-24 + 2^-48 + ...), just above the tie
    check32("recip 2-ulp", fp_recip(32'h3FFF_FFFF), 32'h3F00_0001);
    check32("recip 2^126", fp_recip(32'h7E80_0000), 32'h0080_0000);
    // 1/(2^126 (1 + 2^-23)) rounds to 2^-127 (2 - 2^-22), below 2^-126
    check32("recip flush", fp_recip(32'h7E80_0001), 32'h0000_0000);
    check32("recip flush sign", fp_recip(32'hFE80_0001), 32'h8000_0000);
    check32("recip denormal", fp_recip(32'h0040_0000), 32'h7F80_0000);
    check32("recip -0", fp_recip(32'h8000_0000), 32'hFF80_0000);
    check32("recip -inf", fp_recip(32'hFF80_0000), 32'h8000_0000);
    check32("recip nan", fp_recip(32'h7FC0_0001), 32'h7FC0_0000);

    // snap: f x 256, ties to even, saturated to 24 bits
    check32("snap 1.0", 32'(fp_snap(32'h3F80_0000)), 32'h0000_0100);
    check32("snap 0.5 lsb", 32'(fp_snap(32'h3B00_0000)), 32'h0000_0000);
    check32("snap 1.5 lsb", 32'(fp_snap(32'h3BC0_0000)), 32'h0000_0002);
    check32("snap 2.5 lsb", 32'(fp_snap(32'h3C20_0000)), 32'h0000_0002);
    check32("snap -2.5 lsb", 32'(fp_snap(32'hBC20_0000)), 32'h00FF_FFFE);
    check32("snap max", 32'(fp_snap(32'h46FF_FFFE)), 32'h007F_FFFF);
    check32("snap 32768", 32'(fp_snap(32'h4700_0000)), 32'h007F_FFFF);
    check32("snap -32768", 32'(fp_snap(32'hC700_0000)), 32'h0080_0000);
    check32("snap -65536", 32'(fp_snap(32'hC780_0000)), 32'h0080_0000);
    check32("snap nan", 32'(fp_snap(32'h7FC0_0000)), 32'h0000_0000);
    check32("snap -inf", 32'(fp_snap(32'hFF80_0000)), 32'h0080_0000);

    // cvt: 2^24 + 1 ties down to even, 2^24 + 3 ties up to even
    check32("cvt 256/2^8", fp_cvt(64'sd256, 8), 32'h3F80_0000);
    check32("cvt -3", fp_cvt(-64'sd3, 0), 32'hC040_0000);
    check32("cvt 2^24+1", fp_cvt(64'sd16777217, 0), 32'h4B80_0000);
    check32("cvt 2^24+3", fp_cvt(64'sd16777219, 0), 32'h4B80_0002);
    check32("cvt 0", fp_cvt(64'sd0, 16), 32'h0000_0000);

    // ------------------------------------------------------------------------
    // Right triangle
    // ------------------------------------------------------------------------
    // 256 x 256 pixels, area 2^16 pixel^2 = 2^32 units, ra = 2^-16,
    // dzdx = 0.25/256 = 2^-10, dzdy = 0.5/256 = 2^-9, constant 1/w
    model = start_draw(TOPO_TRI_LIST, viewport(POLY_FILL, 2'b00, 1'b0));
    load_right_triangle(model);
    model.push_index_beat(index(10'd0));
    model.push_index_beat(index(10'd1));
    model.push_index_beat(index(10'd2));
    check_int("right triangle records", model.expected.size(), 1);
    want = record(24'h02_0000, 24'h02_0000,
                  25'h000_0000, 25'h001_0000, 25'h1FF_0000, 25'h1FF_0000,
                  25'h001_0000, 25'h000_0000, 51'h1_0000_0000,
                  KIND_TRI, 2'd0, 1'b0, 1'b0,
                  32'h3E80_0000, 32'h3A80_0000, 32'h3B00_0000,
                  32'h3F80_0000, 32'h0000_0000, 32'h0000_0000);
    got = model.expected.pop_front();
    check("right triangle record", got.bits, want);
    check_int("right triangle unclipped", int'(got.unclipped_first), 1);
    beats = record_beats(got.bits);
    check("right triangle beat 0", 512'(beats[0]), 512'({30'd0, 2'd0, want[127:0]}));
    check("right triangle beat 2", 512'(beats[2]), 512'({30'd0, 2'd2, want[383:256]}));
    check("right triangle beat 3", 512'(beats[3]), 512'({30'd0, 2'd3, want[511:384]}));

    // ------------------------------------------------------------------------
    // Back face
    // ------------------------------------------------------------------------
    // Order 0, 2, 1 is clockwise: area -2^32, ra = -2^-16. The 1/w gradients
    // are +0 x ra, a negative zero.
    model = start_draw(TOPO_TRI_LIST, viewport(POLY_FILL, 2'b00, 1'b0));
    load_right_triangle(model);
    model.push_index_beat(index(10'd0));
    model.push_index_beat(index(10'd2));
    model.push_index_beat(index(10'd1));
    want = record(24'h02_0000, 24'h02_0000,
                  25'h1FF_0000, 25'h000_0000, 25'h001_0000, 25'h001_0000,
                  25'h000_0000, 25'h1FF_0000, 51'h7_FFFF_0000_0000,
                  KIND_TRI, 2'd0, 1'b1, 1'b0,
                  32'h3E80_0000, 32'h3A80_0000, 32'h3B00_0000,
                  32'h3F80_0000, 32'h8000_0000, 32'h8000_0000);
    check_int("back face drawn records", model.expected.size(), 1);
    check("back face record", model.expected[0].bits, want);

    model = start_draw(TOPO_TRI_LIST, viewport(POLY_FILL, 2'b10, 1'b0));
    load_right_triangle(model);
    model.push_index_beat(index(10'd0));
    model.push_index_beat(index(10'd2));
    model.push_index_beat(index(10'd1));
    check_int("back face culled", model.expected.size(), 0);
    check_int("back face outcome", int'(model.primitives[0].outcome), int'(OUTCOME_CULLED));

    // clockwise is front with front_cw set, so back-face cull keeps it
    model = start_draw(TOPO_TRI_LIST, viewport(POLY_FILL, 2'b10, 1'b1));
    load_right_triangle(model);
    model.push_index_beat(index(10'd0));
    model.push_index_beat(index(10'd2));
    model.push_index_beat(index(10'd1));
    check_int("front_cw kept", model.expected.size(), 1);
    check_int("front_cw back bit", int'(model.expected[0].bits[253]), 0);

    // ------------------------------------------------------------------------
    // Zero area
    // ------------------------------------------------------------------------
    // pixels (512,512) (768,512) (640,512) on one row
    model = start_draw(TOPO_TRI_LIST, viewport(POLY_FILL, 2'b00, 1'b0));
    model.write_vertex(10'd0, 32'h0000_0000, 32'h0000_0000, 32'h3E80_0000, 32'h3F80_0000);
    model.write_vertex(10'd1, 32'h3F00_0000, 32'h0000_0000, 32'h3F00_0000, 32'h3F80_0000);
    model.write_vertex(10'd2, 32'h3E80_0000, 32'h0000_0000, 32'h3F40_0000, 32'h3F80_0000);
    model.push_index_beat(index(10'd0));
    model.push_index_beat(index(10'd1));
    model.push_index_beat(index(10'd2));
    check_int("zero area culled", model.expected.size(), 0);
    check_int("zero area outcome", int'(model.primitives[0].outcome), int'(OUTCOME_CULLED));

    // ------------------------------------------------------------------------
    // Line
    // ------------------------------------------------------------------------
    // (512,512) z 0.25 to (768,544) z 0.75, x-major, so the virtual vertex is
    // (512,513). Area 256 x 1 pixel^2 = 2^24 units, dzdx = 0.5/256 = 2^-9.
    model = start_draw(TOPO_LINE_LIST, viewport(POLY_FILL, 2'b00, 1'b0));
    model.write_vertex(10'd4, 32'h0000_0000, 32'h0000_0000, 32'h3E80_0000, 32'h3F80_0000);
    model.write_vertex(10'd5, 32'h3F00_0000, 32'h3D80_0000, 32'h3F40_0000, 32'h3F80_0000);
    model.push_index_beat(index(10'd4));
    model.push_index_beat(index(10'd5));
    want = record(24'h02_0000, 24'h02_0000,
                  25'h1FF_E000, 25'h001_0000, 25'h000_1F00, 25'h1FF_0000,
                  25'h000_0100, 25'h000_0000, 51'h0_0000_0100_0000,
                  KIND_LINE, 2'd0, 1'b0, 1'b0,
                  32'h3E80_0000, 32'h3B00_0000, 32'h0000_0000,
                  32'h3F80_0000, 32'h0000_0000, 32'h0000_0000);
    check_int("line records", model.expected.size(), 1);
    check("line record", model.expected[0].bits, want);

    // ------------------------------------------------------------------------
    // Point
    // ------------------------------------------------------------------------
    // pixel (600,100), virtual vertices one pixel right and down, area 2^16
    model = start_draw(TOPO_POINT_LIST, viewport(POLY_FILL, 2'b00, 1'b0));
    model.write_vertex(10'd7, 32'h3E30_0000, 32'hBF4E_0000, 32'h3F00_0000, 32'h3F80_0000);
    model.push_index_beat(index(10'd7));
    want = record(24'h02_5800, 24'h00_6400,
                  25'h000_0000, 25'h000_0100, 25'h1FF_FF00, 25'h1FF_FF00,
                  25'h000_0100, 25'h000_0000, 51'h0_0000_0001_0000,
                  KIND_POINT, 2'd0, 1'b0, 1'b0,
                  32'h3F00_0000, 32'h0000_0000, 32'h0000_0000,
                  32'h3F80_0000, 32'h0000_0000, 32'h0000_0000);
    check_int("point records", model.expected.size(), 1);
    check("point record", model.expected[0].bits, want);

    // ------------------------------------------------------------------------
    // Split, one vertex behind
    // ------------------------------------------------------------------------
    // A (-0.5,-0.5,-0.5) behind, B (0.5,-0.5,0.5), C (-0.5,0.5,0.5), w 1,
    // issued as B, C, A so that rotation is needed. t = 0.5 on both edges:
    // P = (0,-0.5) is pixel (512,256), Q = (-0.5,0) is pixel (256,512).
    // First part P B C has area 2^17 pixel^2, the second P C Q 2^16.
    for (int mode = 0; mode < 3; mode++) begin
      model = start_draw(TOPO_TRI_LIST, viewport(2'(mode), 2'b00, 1'b0));
      model.write_vertex(10'd8,  32'hBF00_0000, 32'hBF00_0000, 32'hBF00_0000, 32'h3F80_0000);
      model.write_vertex(10'd9,  32'h3F00_0000, 32'hBF00_0000, 32'h3F00_0000, 32'h3F80_0000);
      model.write_vertex(10'd10, 32'hBF00_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h3F80_0000);
      model.push_index_beat(index(10'd9));
      model.push_index_beat(index(10'd10));
      model.push_index_beat(index(10'd8));
      check_int($sformatf("split mode %0d parts", mode), int'(model.primitives[0].parts), 2);
      check_int($sformatf("split mode %0d records", mode), model.expected.size(),
                (mode == 0) ? 2 : 4);
      if (mode == 0) begin
        want = record(24'h02_0000, 24'h01_0000,
                      25'h000_0000, 25'h001_0000, 25'h1FE_0000, 25'h1FE_0000,
                      25'h002_0000, 25'h001_0000, 51'h2_0000_0000,
                      KIND_TRI, 2'd0, 1'b0, 1'b0,
                      32'h0000_0000, 32'h3B00_0000, 32'h3B00_0000,
                      32'h3F80_0000, 32'h0000_0000, 32'h0000_0000);
        check("split first part record", model.expected[0].bits, want);
        check_int("split first part", int'(model.expected[0].part), int'(PART_FIRST));
        check_int("split second part", int'(model.expected[1].part), int'(PART_SECOND));
        check("split second part area", 512'(model.expected[1].bits[248:198]),
              512'(51'h1_0000_0000));
        check_int("split not unclipped", int'(model.expected[0].unclipped_first), 0);
      end else begin
        // line mode draws edges 0 1 then 1 2, point mode vertices 0 1 2 then 2
        check_int("split element 0", int'(model.expected[0].element), 0);
        check_int("split element 1", int'(model.expected[1].element), 1);
        check_int("split element 2", int'(model.expected[2].element), (mode == 1) ? 1 : 2);
        check_int("split element 3", int'(model.expected[3].element), 2);
        check_int("split part of record 2", int'(model.expected[2].part),
                  (mode == 1) ? int'(PART_SECOND) : int'(PART_FIRST));
        check_int("split expanded", int'(model.expected[3].bits[254]), 1);
      end
    end

    // ------------------------------------------------------------------------
    // Split with a zero-area part
    // ------------------------------------------------------------------------
    // A pixel (100,100) at z -1e-6, B (600,100), C (100,600) at z 0.5, w 1.
    // P and Q land within 0.001 pixel of A and snap onto it, so P C Q has zero
    // area. In line mode P B C then draws all three sides. dzdx and dzdy are
    // 250 x recip(250000) = 250 x 0x368637BD, which rounds to 0x3A83126F
    // (0.001), cross-checked with exact rationals.
    for (int mode = 0; mode < 3; mode++) begin
      model = start_draw(TOPO_TRI_LIST, viewport(2'(mode), 2'b00, 1'b0));
      model.write_vertex(10'd20, 32'hBF4E_0000, 32'hBF4E_0000, 32'hB586_37BD, 32'h3F80_0000);
      model.write_vertex(10'd21, 32'h3E30_0000, 32'hBF4E_0000, 32'h3F00_0000, 32'h3F80_0000);
      model.write_vertex(10'd22, 32'hBF4E_0000, 32'h3E30_0000, 32'h3F00_0000, 32'h3F80_0000);
      model.push_index_beat(index(10'd20));
      model.push_index_beat(index(10'd21));
      model.push_index_beat(index(10'd22));
      check_int($sformatf("zero split mode %0d records", mode), model.expected.size(),
                (mode == 0) ? 1 : (mode == 1) ? 3 : 4);
      for (int element = 0; element < 3; element++) begin
        want = record(24'h00_6400, 24'h00_6400,
                      25'h000_0000, 25'h001_F400, 25'h1FE_0C00, 25'h1FE_0C00,
                      25'h001_F400, 25'h000_0000, 51'h3_D090_0000,
                      (mode == 0) ? KIND_TRI : (mode == 1) ? KIND_LINE : KIND_POINT,
                      (mode == 0) ? 2'd0 : 2'(element), 1'b0, mode != 0,
                      32'h0000_0000, 32'h3A83_126F, 32'h3A83_126F,
                      32'h3F80_0000, 32'h0000_0000, 32'h0000_0000);
        if (element < model.expected.size() && (mode != 0 || element == 0)) begin
          check($sformatf("zero split mode %0d record %0d", mode, element),
                model.expected[element].bits, want);
        end
      end
      // Point mode: Q from the zero-area part, with the planes of the line P C,
      // whose virtual vertex is P + (1,0). Its area is -500 pixel^2, so the
      // +0 gradients come out as -0 and dzdy = -0.5 x recip(-500) = 0.001.
      if (mode == 2) begin
        want = record(24'h00_6400, 24'h00_6400,
                      25'h1FE_0C00, 25'h000_0000, 25'h001_F400, 25'h000_0000,
                      25'h000_0000, 25'h000_0000, 51'h0,
                      KIND_POINT, 2'd2, 1'b0, 1'b1,
                      32'h0000_0000, 32'h8000_0000, 32'h3A83_126F,
                      32'h3F80_0000, 32'h8000_0000, 32'h8000_0000);
        check("zero split point Q", model.expected[3].bits, want);
        check_int("zero split point Q part", int'(model.expected[3].part), int'(PART_SECOND));
      end
    end

    // ------------------------------------------------------------------------
    // Assembly
    // ------------------------------------------------------------------------
    // strip 0 1 2 3 gives (0,1,2) and (2,1,3), fan 4 5 6 7 pivots on 4,
    // and the restart starts a new fan on 6
    model = start_draw(TOPO_TRI_STRIP, viewport(POLY_FILL, 2'b00, 1'b0));
    for (int slot = 0; slot < 4; slot++) begin
      model.push_index_beat(index(10'(slot)));
    end
    model.push_index_beat(header(TOPO_TRI_FAN, 1'b0, 4'd0));
    for (int slot = 4; slot < 8; slot++) begin
      model.push_index_beat(index(10'(slot)));
    end
    model.push_index_beat(restart());
    model.push_index_beat(index(10'd6));
    model.push_index_beat(index(10'd1));
    model.push_index_beat(index(10'd2));
    check_int("assembly count", model.primitives.size(), 5);
    check("strip 0", 512'({model.primitives[0].slot0, model.primitives[0].slot1,
                           model.primitives[0].slot2}), 512'({10'd0, 10'd1, 10'd2}));
    check("strip 1", 512'({model.primitives[1].slot0, model.primitives[1].slot1,
                           model.primitives[1].slot2}), 512'({10'd2, 10'd1, 10'd3}));
    check("fan 0", 512'({model.primitives[2].slot0, model.primitives[2].slot1,
                         model.primitives[2].slot2}), 512'({10'd4, 10'd5, 10'd6}));
    check("fan 1", 512'({model.primitives[3].slot0, model.primitives[3].slot1,
                         model.primitives[3].slot2}), 512'({10'd4, 10'd6, 10'd7}));
    check("fan restart", 512'({model.primitives[4].slot0, model.primitives[4].slot1,
                               model.primitives[4].slot2}), 512'({10'd6, 10'd1, 10'd2}));

    // ------------------------------------------------------------------------
    // Configuration tags
    // ------------------------------------------------------------------------
    // Tag 2 culls back faces and tag 3 does not. A header for tag 3 discards
    // the tag 2 set. A header for tag 4 waits until tag 4 is committed.
    model = new();
    load_right_triangle(model);
    model.set_config(viewport(POLY_FILL, 2'b10, 1'b0));
    model.commit(4'd2);
    model.set_config(viewport(POLY_LINE, 2'b00, 1'b0));
    model.commit(4'd3);
    model.push_index_beat(header(TOPO_TRI_LIST, 1'b1, 4'd3));
    model.push_index_beat(index(10'd0));
    model.push_index_beat(index(10'd2));
    model.push_index_beat(index(10'd1));
    check_int("tag mismatch discarded", model.expected.size(), 3);
    model.push_index_beat(header(TOPO_TRI_LIST, 1'b1, 4'd4));
    model.push_index_beat(index(10'd0));
    model.push_index_beat(index(10'd2));
    model.push_index_beat(index(10'd1));
    check_int("header waits", model.expected.size(), 3);
    check_int("header waiting", int'(model.waiting_for_config()), 1);
    model.set_config(viewport(POLY_FILL, 2'b10, 1'b0));
    model.commit(4'd4);
    check_int("header resumed", model.primitives.size(), 2);
    check_int("header resumed culled", model.expected.size(), 3);

    // A core reset while a header waits drops the wait and the pending sets.
    // Beats then assemble points under the default configuration.
    model.push_index_beat(header(TOPO_TRI_LIST, 1'b1, 4'd5));
    model.push_index_beat(index(10'd0));
    model.core_reset();
    check_int("reset clears wait", int'(model.waiting_for_config()), 0);
    check_int("reset clears records", model.expected.size(), 0);
    model.push_index_beat(index(10'd0));
    check_int("reset topology", int'(model.expected[0].kind), int'(KIND_POINT));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
