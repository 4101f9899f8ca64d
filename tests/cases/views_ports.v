// ==============================================================================
// views_ports.v
// Port header for the view check cases
// ==============================================================================
module gyula_scu (core_clk,
    core_rst_n,
    idx_data,
    rast_credit,
    rast_data,
    ring_clk,
    ring_in_valid,
    ring_out_valid,
    scan_en,
    scan_in,
    scan_out,
    vtx_data,
    vtx_ready);
 input core_clk;
 input core_rst_n;
 input [13:12] idx_data;
 input rast_credit;
 output [130:129] rast_data;
 input ring_clk;
 input ring_in_valid;
 output ring_out_valid;
 input scan_en;
 input [15:15] scan_in;
 output [15:14] scan_out;
 input [1:0] vtx_data;
 output vtx_ready;

 wire _000_;

endmodule
