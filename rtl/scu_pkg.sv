// ============================================================================
// scu_pkg.sv
// Shared parameters, encodings and stage payloads
// ============================================================================

package scu_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int LANES        = 4;
  localparam int INTERVAL     = (16 + LANES - 1) / LANES;
  localparam int RAST_CREDITS = 24;

  // --------------------------------------------------------------------------
  // Arithmetic unit latencies (input register to result register)
  // --------------------------------------------------------------------------
  localparam int FMA_LATENCY   = 5;
  localparam int MUL_LATENCY   = 3;
  localparam int RECIP_LATENCY = 12;
  localparam int CVT_LATENCY   = 2;

  // --------------------------------------------------------------------------
  // Pipeline latencies, cycles
  // --------------------------------------------------------------------------
  // Counted from the cycle that issues the last bank read of a primitive.
  localparam int LAT_READ  = 3;   // bank read, read register, distance stage
  localparam int LAT_ASM   = 1;   // assembler output register
  localparam int LAT_CLIP  = 2;   // near-plane test, pass-through
  localparam int LAT_DIV   = 23;  // 1/w, projection, viewport, snap
  localparam int LAT_XFER  = 1;   // distance stage, edge stage to lanes
  localparam int LAT_EDGE  = 5;   // edge coefficients, area, cull
  localparam int LAT_PLANE = 23;  // lane schedule, 4 steps of 5
  localparam int LAT_EXP   = 1;   // polygon mode and record build
  localparam int LAT_OUT   = 3;   // record buffer to first beat

  localparam int LATENCY = LAT_READ + LAT_ASM + LAT_CLIP + LAT_DIV + LAT_XFER
                         + LAT_EDGE + LAT_PLANE + LAT_EXP + LAT_OUT;

  // Clip output to first beat, used to book the link for split parts
  localparam int LAT_CLIP_TO_BEAT = LATENCY - LAT_READ - LAT_ASM - LAT_CLIP;

  // --------------------------------------------------------------------------
  // Index stream
  // --------------------------------------------------------------------------
  localparam logic [1:0] BEAT_INDEX  = 2'd0;
  localparam logic [1:0] BEAT_HEADER = 2'd1;

  localparam logic [2:0] TOPO_POINT_LIST = 3'd0;
  localparam logic [2:0] TOPO_LINE_LIST  = 3'd1;
  localparam logic [2:0] TOPO_LINE_STRIP = 3'd2;
  localparam logic [2:0] TOPO_TRI_LIST   = 3'd3;
  localparam logic [2:0] TOPO_TRI_STRIP  = 3'd4;
  localparam logic [2:0] TOPO_TRI_FAN    = 3'd5;

  // --------------------------------------------------------------------------
  // Primitive kinds and modes
  // --------------------------------------------------------------------------
  localparam logic [1:0] KIND_TRI   = 2'd0;
  localparam logic [1:0] KIND_LINE  = 2'd1;
  localparam logic [1:0] KIND_POINT = 2'd2;

  localparam logic [1:0] POLY_FILL  = 2'd0;
  localparam logic [1:0] POLY_LINE  = 2'd1;
  localparam logic [1:0] POLY_POINT = 2'd2;

  localparam logic [1:0] PART_WHOLE  = 2'd0;
  localparam logic [1:0] PART_FIRST  = 2'd1;
  localparam logic [1:0] PART_SECOND = 2'd2;

  // --------------------------------------------------------------------------
  // Configuration registers (ring address)
  // --------------------------------------------------------------------------
  localparam logic [3:0] REG_MODE      = 4'h0;
  localparam logic [3:0] REG_VP_XSCALE = 4'h1;
  localparam logic [3:0] REG_VP_YSCALE = 4'h2;
  localparam logic [3:0] REG_VP_XOFF   = 4'h3;
  localparam logic [3:0] REG_VP_YOFF   = 4'h4;
  localparam logic [3:0] REG_Z_SCALE   = 4'h5;
  localparam logic [3:0] REG_Z_OFF     = 4'h6;
  localparam logic [3:0] REG_GUARD_X   = 4'h7;
  localparam logic [3:0] REG_GUARD_Y   = 4'h8;
  localparam logic [3:0] REG_COMMIT    = 4'hF;

  localparam logic [31:0] FP_ONE  = 32'h3F80_0000;
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_NAN  = 32'h7FC0_0000;

  // Active configuration as the core uses it
  typedef struct packed {
    logic [1:0]  cull_mode;   // bit 0 culls front faces, bit 1 back faces
    logic        front_cw;    // clockwise triangles are front-facing
    logic [1:0]  poly_mode;
    logic [31:0] vp_xscale;
    logic [31:0] vp_yscale;
    logic [31:0] vp_xoff;
    logic [31:0] vp_yoff;
    logic [31:0] z_scale;
    logic [31:0] z_off;
    logic [31:0] guard_x;
    logic [31:0] guard_y;
  } config_t;

  // Positional, in field order, for tools without named patterns
  localparam config_t CONFIG_DEFAULT = {
    2'd0,       // cull_mode
    1'b0,       // front_cw
    POLY_FILL,  // poly_mode
    FP_ONE,     // vp_xscale
    FP_ONE,     // vp_yscale
    FP_ZERO,    // vp_xoff
    FP_ZERO,    // vp_yoff
    FP_ONE,     // z_scale
    FP_ZERO,    // z_off
    FP_ONE,     // guard_x
    FP_ONE      // guard_y
  };

  // --------------------------------------------------------------------------
  // Stage payloads
  // --------------------------------------------------------------------------
  // Clip-space vertex, as written on vtx_data
  typedef struct packed {
    logic [31:0] w;
    logic [31:0] z;
    logic [31:0] y;
    logic [31:0] x;
  } vertex_t;

  // Mode fields that travel with every primitive
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] poly_mode;
    logic [1:0] cull_mode;
    logic       front_cw;
  } prim_mode_t;

  // Assembler to clip
  typedef struct packed {
    prim_mode_t  mode;
    logic [2:0]  reserve;     // records reserved at launch, split worst case
    vertex_t     v2;
    vertex_t     v1;
    vertex_t     v0;
  } asm_prim_t;

  // Clip to divide
  typedef struct packed {
    prim_mode_t  mode;
    logic [1:0]  part;        // whole primitive, or first or second of a split pair
    logic [2:0]  edge_mask;   // edge k (vertex k to k+1) is not drawn
    logic [2:0]  vtx_mask;    // vertex k is not drawn
    logic [2:0]  reserve;     // records this part carries; the second part carries 0
    vertex_t     v2;
    vertex_t     v1;
    vertex_t     v0;
  } clip_prim_t;

  // Window-space vertex after the divide
  typedef struct packed {
    logic [31:0] q;           // 1/w
    logic [31:0] z;           // window depth
    logic [23:0] y;           // 16.8 two's complement
    logic [23:0] x;
  } screen_vertex_t;

  // Divide to edge
  typedef struct packed {
    prim_mode_t     mode;
    logic [1:0]     part;
    logic [2:0]     edge_mask;
    logic [2:0]     vtx_mask;
    logic [2:0]     reserve;
    logic           guard_reject;
    screen_vertex_t v2;
    screen_vertex_t v1;
    screen_vertex_t v0;
  } div_prim_t;

  // Fields of the record that the edge stage fixes
  typedef struct packed {
    logic [50:0] area;        // dx1*dy2 - dx2*dy1 in units of 2^-16 pixel^2
    logic [24:0] b2;
    logic [24:0] a2;
    logic [24:0] b1;
    logic [24:0] a1;
    logic [24:0] b0;
    logic [24:0] a0;
    logic [23:0] y0;
    logic [23:0] x0;
  } edge_fields_t;

  // Edge to plane: lane operands
  typedef struct packed {
    logic [31:0] dx1;         // FP32 pixel deltas of vertices 1 and 2 from vertex 0
    logic [31:0] dy1;
    logic [31:0] dx2;
    logic [31:0] dy2;
    logic [31:0] area;        // FP32 area in pixel^2, reciprocal input
    logic [31:0] z0;
    logic [31:0] z1;
    logic [31:0] z2;
    logic [31:0] q0;
    logic [31:0] q1;
    logic [31:0] q2;
  } plane_in_t;

  // Edge to expander, carried beside the lanes
  typedef struct packed {
    prim_mode_t   mode;
    logic [1:0]   part;
    logic [2:0]   edge_mask;
    logic [2:0]   vtx_mask;
    logic [2:0]   reserve;
    logic         drop;       // rejected or culled: write nothing, return the reservation
    logic         zero_area;  // this part has zero area (split pairs)
    logic         back_facing;
    edge_fields_t fields;
  } edge_side_t;

  // Plane results
  typedef struct packed {
    logic [31:0] dqdy;
    logic [31:0] dqdx;
    logic [31:0] q0;
    logic [31:0] dzdy;
    logic [31:0] dzdx;
    logic [31:0] z0;
  } plane_out_t;

  // --------------------------------------------------------------------------
  // Record layout, 512 bits
  // --------------------------------------------------------------------------
  localparam int REC_X0    = 0;    // [23:0]
  localparam int REC_Y0    = 24;   // [47:24]
  localparam int REC_A0    = 48;   // [72:48]
  localparam int REC_B0    = 73;   // [97:73]
  localparam int REC_A1    = 98;   // [122:98]
  localparam int REC_B1    = 123;  // [147:123]
  localparam int REC_A2    = 148;  // [172:148]
  localparam int REC_B2    = 173;  // [197:173]
  localparam int REC_AREA  = 198;  // [248:198]
  localparam int REC_KIND  = 249;  // [250:249]
  localparam int REC_ELEM  = 251;  // [252:251] edge or vertex drawn
  localparam int REC_BACK  = 253;  // back-facing
  localparam int REC_EXPD  = 254;  // expanded from a triangle by polygon mode
  localparam int REC_PLANE = 256;  // [447:256] plane_out_t
  localparam int REC_BITS  = 512;

endpackage
