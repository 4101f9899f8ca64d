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
# The repair runs on the routed wires' parasitics: the base variant's own
# extraction (6_final.spef, copied as 5_route_in.spef), read for both corners
# (ECO_PARASITICS = spef, the default). On run 08 the global-route estimate
# read -34 ps and 167 slew pins where that extraction read -68 ps and 5,419,
# so a repair on the estimate stops short. Nets that the repair creates or
# changes have no extracted parasitics; the setup and hold margins allow for
# them. ECO_PARASITICS = grt repairs on the global-route estimate instead, as
# this stage was first tried on a small block. An extraction inside this
# session before the detailed route broke the existing wires there (pins not
# visited, DRT-0206, even with nothing changed), so this stage extracts again
# only at its end, after the database is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
source $::env(SCU_ROOT)/flow/setup.tcl

# The flow's stage scripts each set the cells that repair may not use; the
# load does not. Run 09 went without it, and its slew repair drove long scan
# hops with HB1xp67 delay cells (load_slew46943 and wire46942 in series, 812
# ps of slew after routing, on the worst setup path of its finish report).
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# The constraints as the flow uses them, with the built tree
# (ECO_SDC names another file, for a trial of this stage on another block.)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "$::env(SCU_ROOT)/flow/gyula_scu.sdc"}]
set_propagated_clock [all_clocks]

# Chain heads: the functional SDC holds scan_in at 0, so the flow never timed
# the paths from each scan_in port to its chain's first flop, and run 08
# missed shift-mode hold on 8 of them at sign-off (-60.2 ps at SS, -38.3 at
# FF, scan_in[3] to xfer_plane[94]/SI). Here they get a minimum input delay
# against the mean clock arrival, as the shift SDC gives them. Two things
# differ from sign-off: the flow measures its mean with every clock gate's
# registers clocked (442.5 ps at the slow corner on run 08's layout), where
# sign-off's shift-mode reference register arrived at 414.1 ps; and OpenSTA
# here passes no clock through a clock gate whose test enable is held at 1, so
# reading the shift SDC itself would drop the gated registers from the mean.
# So the delay is the shift SDC's 0 less 35 ps: the 28.4 ps between the two
# references at the slow corner, rounded up for the fast one, whose sign-off
# reference this stage cannot see. The functional SDC written for the finish
# stage is the flow's own, unchanged (5_route.sdc, below).
if {![info exists ::env(ECO_SDC)]} {
  set scan_in_offset -35
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                               scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                               scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  unset_case_analysis [get_ports {scan_in[*]}]
  set_input_delay {*}[at_mean_arrival core_clk] -min $scan_in_offset $core_scan_in
  set_input_delay {*}[at_mean_arrival ring_clk] -min $scan_in_offset [get_ports {scan_in[15]}]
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
# The flow's layer adjustments hold back capacity for the detailed router's
# needs around the global router's estimate. Here every other net is already
# routed, and its real wires fill the grid, so the adjustments would count
# that room twice. In the first try of this stage on run 08's database they
# stood, and the incremental global route spent more than an hour in its
# maze-routing loop without finishing; so here they are set to zero.
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0
}
set parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "spef"}]
if {$parasitics eq "spef"} {
  set spef $::env(RESULTS_DIR)/5_route_in.spef
  if {![file exists $spef]} {
    error "eco: $spef is missing"
  }
  # Nets that the repair makes or changes have no wire in this timing
  # (EST-0027): in run 09 that let weak cells look strong enough for nets that
  # then routed long. A placement estimate under the extraction, so that new
  # nets would be estimated, stopped repair_design at once in run 09D ('EST-0104
  # inconsistent parasitics state'); so the slew and capacitance margins stand
  # for the missing wire instead (ECO_SLEW_MARGIN, 20% by default).
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  global_route -start_incremental
} else {
  global_route -start_incremental
  estimate_parasitics -global_routing
}
::scu::eco_report "before ($parasitics parasitics)"
set ::scu::eco_start_wns [sta::worst_slack_cmd max]

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------
set split [scu::split_clock_nets 24 eco_clksplit]
puts "eco: $split clock nets split"

# ------------------------------------------------------------------------------
# Nets that the main route left with violations
# ------------------------------------------------------------------------------
# ECO_DRC_REPORT is the main route's violation report; every signal net named
# in it loses its wires, so that the router routes it again.
set drc_nets [dict create]
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set drc_nets $name 1
      }
    }
  }
  close $report
  puts "eco: nets with route violations: [dict keys $drc_nets]"
}

# Constant nets: gates fed by tie cells become tie cells (flow/ties.tcl), and
# each load then gets a tie cell of its own, as at the floorplan.
# repair_tie_fanout runs only where a tie net has more than one load: on run
# 08's routed database, where every tie already had one load, it still replaced
# all 3,962 tie cells, whose nets then had to be routed again.
source $::env(SCU_ROOT)/flow/ties.tcl
proc ::scu::shared_tie_nets {} {
  set shared 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[::scu_tie_value [[$inst getMaster] getName]] eq ""} {
      continue
    }
    set out [::scu_output_of $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 2} {
      incr shared
    }
  }
  return $shared
}
set shared_ties [::scu::shared_tie_nets]
puts "eco: $shared_ties tie nets with more than one load"
if {$shared_ties > 0} {
  foreach kind {TIELO TIEHI} {
    set cell_and_port $::env(${kind}_CELL_AND_PORT)
    set cell_name [lindex $cell_and_port 0]
    set lib_name  [get_name [get_property [lindex [get_lib_cell $cell_name] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib_name/$cell_name/[lindex $cell_and_port 1]
  }
}

set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set slew_margin  [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
::scu::eco_report "after repair_design"
# The extraction must still stand under the repair: on run 08's layout the
# placement estimate alone read -0.57 ps where the extraction read -68.05.
# A slack this much better after slew repair means the estimate has replaced
# the extraction, and the stage stops rather than repair on it.
if {$parasitics eq "spef" && [sta::worst_slack_cmd max] > 0.5 * $::scu::eco_start_wns} {
  error "eco: worst setup slack [sta::worst_slack_cmd max] after repair_design against [set ::scu::eco_start_wns] before: the extraction no longer stands"
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
::scu::eco_report "after setup repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
::scu::eco_report "after hold repair"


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
      && ![::scu::net_has_moved_cell $net $moved] && ![dict exists $drc_nets $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: wires removed from $touched nets"

# The repaired database, before any routing, for a later try of the routing
# steps alone
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

# Guides. The incremental global route (ECO_GLOBAL_ROUTE = incremental) guides
# only the nets that changed; on this design it did not finish: in 09A it ran
# 75 minutes and in 09C 25 minutes in FastRoute's maze routing, both times
# stopped by hand. So by default (full) the global router routes every net
# again, with the flow's own layer settings, which took 10 minutes and left no
# overflow in run 08; the detailed router keeps the wires that every
# unchanged net still has, and routes the others along the new guides.
set grt_mode [expr {[info exists ::env(ECO_GLOBAL_ROUTE)] ? $::env(ECO_GLOBAL_ROUTE) : "full"}]
if {$grt_mode eq "incremental"} {
  global_route -end_incremental -congestion_iterations 20 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
} elseif {$grt_mode eq "full"} {
  source $::env(SCU_ROOT)/flow/route.tcl
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
} else {
  error "eco: ECO_GLOBAL_ROUTE is '$grt_mode', not 'full' or 'incremental'"
}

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
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The finish stage reports timing on the routed wires with the flow's own
# constraints: the input variant's SDC, as it came, without the chain-head
# delays set above.
file copy -force $::env(RESULTS_DIR)/5_route_in.sdc $::env(RESULTS_DIR)/5_route.sdc
