# ==============================================================================
# func.sdc
# Functional mode constraints for gyula_scu (ps, fF)
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set core_period 909
set ring_period 4000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is held low in functional mode. The flow's own SDC sets
# scan_en_free so that shift paths also get hold repair.
if {![info exists scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# core_clk: vertex write, west upper half
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set vtx_inputs  [get_ports {vtx_valid vtx_index[*] vtx_data[*]}]
set vtx_outputs [get_ports vtx_ready]
set_input_delay  {*}$core_outside -max 364 $vtx_inputs
set_input_delay  {*}$core_outside -min 0   $vtx_inputs
set_output_delay {*}$core_outside -max 364 $vtx_outputs
set_output_delay {*}$core_outside -min 0   $vtx_outputs

# ------------------------------------------------------------------------------
# core_clk: index stream, west lower half
# ------------------------------------------------------------------------------
set idx_inputs  [get_ports {idx_valid idx_data[*]}]
set idx_outputs [get_ports {idx_ready idx_release}]
set_input_delay  {*}$core_outside -max 500 $idx_inputs
set_input_delay  {*}$core_outside -min 0   $idx_inputs
set_output_delay {*}$core_outside -max 500 $idx_outputs
set_output_delay {*}$core_outside -min 0   $idx_outputs

# ------------------------------------------------------------------------------
# core_clk: rasterizer link, notch edge
# ------------------------------------------------------------------------------
set rast_inputs  [get_ports rast_credit]
set rast_outputs [get_ports {rast_valid rast_data[*]}]
set_input_delay  {*}$core_outside -max 318 $rast_inputs
set_input_delay  {*}$core_outside -min 0   $rast_inputs
set_output_delay {*}$core_outside -max 318 $rast_outputs
set_output_delay {*}$core_outside -min 0   $rast_outputs

# ------------------------------------------------------------------------------
# ring_clk: ring node, south edge
# ------------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Scan inputs are held low in functional mode, where only scan_en selects them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Scan outputs carry no functional data: the tester reads them only in shift
# mode, at the 10 ns shift period with a 3 ns output budget (Gyula-SCU Interface,
# section Port timing). In functional mode they are bounded by that same window,
# 7 ns from the clock. One core period was used before run 06's routing; the
# last flop of a chain can sit 200 um from its south pin, and that wire alone
# took about 240 ps, so repair fought a bound that no reader needs.
set scan_window [expr {10000 - 3000}]
set_max_delay $scan_window -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# The core reset pin reaches only the first stage of its reset synchronizer,
# and the bound keeps it within one core period of that flop.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Hold is not checked on an asynchronous reset pin.
set_false_path -hold -from [get_ports core_rst_n]

# The ring reset pin reaches only the first stages of its two reset
# synchronizers, the ring's own and the core's view of the ring reset, within
# one ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Hold is not checked on an asynchronous reset pin.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Commit handshake between ring_clk and core_clk
# ------------------------------------------------------------------------------
# The request and the hold set reach the core through a two-flop synchronizer
# and a copy enabled by its output, so they need only arrive within one core
# period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold is not checked across the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge enters a two-flop synchronizer on the ring clock, and one
# core period bounds its skew against the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is not checked across the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
