# ==============================================================================
# hold_margin.tcl
# Hold slack per endpoint under the global-route estimate
# ==============================================================================

# Run through the flow's 'run' target in a variant that holds a routed
# database (5_route.odb and .sdc). It global-routes the database again with
# the flow's settings and writes, for the fast corner, every endpoint's hold
# slack under the flow's own estimate to $::env(HOLD_TABLE), as report_checks
# writes it in its endpoint format. scripts/hold_margin.py compares that table
# with sign-off's slacks on the same layout.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(SCU_ROOT)/flow/gyula_scu.sdc
set_propagated_clock [all_clocks]

source $::env(SCU_ROOT)/flow/setup.tcl
set ::scu::margins_closed 1
source $::env(SCU_ROOT)/flow/route.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
report_worst_slack -min

# One line an endpoint, its worst hold path at either corner
report_checks -path_delay min -format end -group_path_count 1000000 \
  -endpoint_path_count 1 > $::env(HOLD_TABLE)
if {[file size $::env(HOLD_TABLE)] == 0} {
  error "hold_margin: no endpoint written"
}
puts "hold_margin: endpoints written to $::env(HOLD_TABLE)"
