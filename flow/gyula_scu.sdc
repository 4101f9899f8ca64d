# ==============================================================================
# gyula_scu.sdc
# Flow constraints, functional mode with scan_en free
# ==============================================================================

# Leaving scan_en free times the shift paths at the core period, so the flow
# repairs their hold. Sign-off holds scan_en at 0 or 1 by mode.
set scan_en_free 1
source $::env(SCU_ROOT)/constraints/func.sdc

# ------------------------------------------------------------------------------
# Chain heads
# ------------------------------------------------------------------------------
# The functional SDC holds scan_in at 0, so the paths from each port to its
# chain's first flop went untimed through the flow, and run 08 missed them at
# sign-off in shift mode (hold -60.2 ps at SS) and left a chain head's scan
# input at 0.58 ns of slew (run 08R's extraction, SS). Here they are timed against the mean clock arrival as the shift SDC
# times them, less 35 ps for hold: the gap between the flow's mean arrival,
# which counts every gated register, and sign-off's shift-mode reference
# register (442.5 against 414.1 ps at SS on run 08's tree), rounded up for the
# fast corner. The setup budget is the core period, far below shift mode's.
unset_case_analysis [get_ports {scan_in[*]}]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 0   $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min -35 $core_scan_in
set_input_delay {*}[at_mean_arrival ring_clk] -max 0   [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min -35 [get_ports {scan_in[15]}]
