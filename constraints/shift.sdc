# ==============================================================================
# shift.sdc
# Scan shift mode constraints for gyula_scu (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is held high for the whole shift, which also opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry a 10% derate.
foreach sram {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 24 [current_design]

# ------------------------------------------------------------------------------
# core_clk: chains 0 to 14
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 3000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

# ------------------------------------------------------------------------------
# ring_clk: chain 15
# ------------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------
# The tester holds every functional input low while it shifts.
set_case_analysis 0 [get_ports {vtx_valid vtx_index[*] vtx_data[*] idx_valid idx_data[*]
                                 rast_credit ring_in_valid ring_in_data[*]}]

# Functional outputs are not observed during shift, so they are only bounded
# by one shift period.
set_max_delay $shift_period -to [get_ports {vtx_ready idx_ready idx_release rast_valid rast_data[*]
                                            ring_out_valid ring_out_data[*]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# The core reset pin reaches only the first stage of its reset synchronizer,
# within one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports core_rst_n]
# Hold is not checked on an asynchronous reset pin.
set_false_path -hold -from [get_ports core_rst_n]

# The ring reset pin reaches only the first stages of its two reset
# synchronizers, the ring's own and the core's view of the ring reset, within
# one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports ring_rst_n]
# Hold is not checked on an asynchronous reset pin.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Paths between ring_clk and core_clk
# ------------------------------------------------------------------------------
# No chain crosses clocks, and the handshake carries no shift data. The clocks
# come from separate tester channels, so these paths keep a one-period bound.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold is not checked across the two tester clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge path back to the ring keeps the same one-period bound.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is not checked across the two tester clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
