# ==============================================================================
# eco_route.tcl
# Timing ECO on the routed database, as a stage of its own
# ==============================================================================

# Reads the routed and filled database (5_route_in.odb, copied from the base
# variant by the flow Makefile), repairs what is left of slew, setup and
# hold, and routes only what changed. Writes
# 5_route.odb and 5_route.sdc of the eco variant, from which the stock
# finish stage makes 6_final and the GDS.
#
# The repair runs on global-route parasitics, as the flow's own repair at
# global route does. On trials of this stage on a small block: with extracted
# or sign-off parasitics loaded, the resizer stopped on the guides of the
# routed database (RSZ-0074, a guide that reaches only some of a net's pins)
# or crashed; and an extraction before the detailed route broke the existing
# wires (pins not visited, DRT-0206, even with nothing changed). So this
# stage extracts only at its end, after the database is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# The constraints as the flow uses them, with the built tree
# (ECO_SDC names another file, for a trial of this stage on another block.)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "$::env(SCU_ROOT)/flow/gyula_scu.sdc"}]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------
proc ::scu::eco_extract {} {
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
set old_masters [dict create]
set old_places  [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
    dict set old_places [$inst getName] [$inst getLocation]
  }
}

set ::scu::margins_closed 1
source $::env(SCU_ROOT)/flow/route.tcl
global_route -start_incremental
estimate_parasitics -global_routing
::scu::eco_report "before (global-route parasitics)"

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

# A resized cell may have grown into its neighbours, so it moves too. Cells
# are found again by name, since the repair may have removed some.
set resized 0
dict for {name master} $old_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "eco: $resized cells resized"
# Where the new cells find no room among the locked ones (seen on a dense
# trial block), every cell may move, and the nets of moved cells are rerouted.
if {[catch {detailed_placement} message]} {
  puts "eco: legalisation with old cells locked failed ($message), all cells free"
  dict for {name master} $old_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
dict for {name master} $old_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set moved [dict create]
dict for {name place} $old_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    dict set moved $name 1
  }
}
puts "eco: [dict size $moved] old cells moved"

proc ::scu::net_has_moved_cell {net moved} {
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [::scu::net_signature $net]
      && ![::scu::net_has_moved_cell $net $moved]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: wires removed from $touched nets"

# The incremental global route guides the nets that changed; the detailed
# router keeps the wires of every other net.
global_route -end_incremental

# The router stops after as many iterations as the main route's.
# The layers come from set_routing_layers in the flow's route settings.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# One round of antenna repair, as after the main route
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# The database is written before extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

::scu::eco_extract
::scu::eco_report "after (extracted, one set of parasitics for both corners)"
