# ==============================================================================
# eco_route.tcl
# Timing ECO on the routed database, as a stage of its own
# ==============================================================================

# Reads the routed and filled database (5_route_in.odb, copied from the base
# variant by the flow Makefile), times it on extracted parasitics, repairs
# what is left of hold and setup, and routes only what changed. Writes
# 5_route.odb and 5_route.sdc of the eco variant, from which the stock
# finish stage makes 6_final and the GDS.
#
# Parasitics: with ECO_SPEF_SLOW and ECO_SPEF_FAST set (sign-off's own
# extraction of the same database), each corner reads its file; otherwise
# OpenRCX extracts once with the platform's rules and both corners read it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# The constraints as the flow uses them, with the built tree
set ::clock_tree_built 1
read_sdc $::env(SCU_ROOT)/flow/gyula_scu.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------
proc ::scu::eco_read_parasitics {use_signoff} {
  if {$use_signoff && [info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_extracted.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc ::scu::eco_report {label} {
  puts "eco $label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

::scu::eco_read_parasitics 1
::scu::eco_report before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every cell that exists now is locked, so that legalisation moves only the
# new and resized cells.
remove_fillers
set old_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend old_cells $inst
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

detailed_placement
foreach inst $old_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Nets whose pins were added, resized or moved lose their wires
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq $master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: wires removed from $touched nets"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# The database is written before extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

::scu::eco_read_parasitics 0
::scu::eco_report after
