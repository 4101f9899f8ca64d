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
# new and resized cells. Each net's pins and their cells' masters are noted,
# and a net whose list changes loses its wires.
remove_fillers

proc ::scu::net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [::scu::net_signature $net]
}
set old_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend old_cells $inst
  }
}

global_route -start_incremental

# Constant nets: gates fed by tie cells become tie cells (flow/ties.tcl), and
# each load then gets a tie cell of its own, as at the floorplan.
source $::env(SCU_ROOT)/flow/ties.tcl
foreach kind {TIELO TIEHI} {
  set cell_and_port $::env(${kind}_CELL_AND_PORT)
  set cell_name [lindex $cell_and_port 0]
  set lib_name  [get_name [get_property [lindex [get_lib_cell $cell_name] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib_name/$cell_name/[lindex $cell_and_port 1]
}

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

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [::scu::net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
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
