# ==============================================================================
# drt_rerun.tcl
# Detailed route again on an unchanged routed database
# ==============================================================================

# Run through the flow's 'run' target in a variant holding 5_route.odb and
# .sdc. It counts the nets with guides and with wires, then runs the
# detailed router's first iteration, to show how much of the block a router
# started in a new session works through when nothing has changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set guided 0
set wired 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "drt_rerun: $guided nets with guides, $wired with wires"

detailed_route -output_drc $::env(REPORTS_DIR)/drt_rerun_drc.rpt -verbose 1 -droute_end_iter 1
puts "drt_rerun: done"
