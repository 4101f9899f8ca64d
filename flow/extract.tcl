# ==============================================================================
# extract.tcl
# Extraction of the base variant's routed database, for the ECO stages
# ==============================================================================

# The ECO stages (eco_vt.tcl, eco_clock.tcl) time the routed wires on the
# base variant's own extraction. The stock final report made it (6_report,
# 6_final.spef) together with the final database, DEF, netlist, grid drop and
# metrics that the judged layout, two variants later, does not use; it took
# 13 minutes of run 17's make signoff. This session makes only the
# extraction, with the final report's own steps in its order: the database
# as the fill stage leaves it (6_1_fill.odb is a copy of 5_route.odb on this
# platform, which has no density fill), the PRE_FINAL_REPORT_TCL hook,
# global_connect, then OpenRCX with the platform's rules. Its SPEF equals the
# stock final report's but for the date line (compared on run 17's base
# variant, see the run record).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source_step_tcl PRE FINAL_REPORT

set_propagated_clock [all_clocks]
global_connect

if {![info exists ::env(RCX_RULES)] || $::env(RCX_RULES) eq ""} {
  error "extract: RCX_RULES is not set"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
file delete $::env(DESIGN_NAME).totCap
