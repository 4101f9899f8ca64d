# ==============================================================================
# rc_calibration.tcl
# Global-route parasitic estimate against extraction, on one routed database
# ==============================================================================

# Run through the flow's 'run' target, in the variant that holds the routed
# database (5_route.odb) and its extraction (6_final.spef):
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... \
#     RUN_SCRIPT=scripts/rc_calibration.tcl RUN_LOG_NAME_STEM=rc_calibration run
# It global-routes the database again with the flow's settings, takes the
# flow's estimate from those routes, and prints for a fixed sample of signal
# nets the wire capacitance of that estimate and of the extraction, with the
# worst slack and slew counts under each. The last lines give the median and
# the total ratio of extracted to estimated wire capacitance, for all sampled
# nets and by the estimate's size; the script fails if any sampled net has no
# figure under either.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(SCU_ROOT)/flow/gyula_scu.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set step [expr {[info exists ::env(CALIB_STEP)] ? $::env(CALIB_STEP) : 40}]

# Every step-th net with two or more pins, in the order that STA lists them;
# the sample is kept as STA objects, so that no name is looked up again.
set sample {}
set index 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getITerms]] < 2} {
    continue
  }
  if {$index % $step == 0} {
    lappend sample $net
  }
  incr index
}
puts "calibration: [llength $sample] nets sampled of $index"

proc ::wire_caps {sample label} {
  set caps [dict create]
  set scene [sta::cmd_scene]
  foreach net $sample {
    set name [get_full_name $net]
    set cap [$net wire_capacitance $scene max]
    set res [rsz::sum_parasitic_network_resist $net]
    if {![string is double -strict $cap] || ![string is double -strict $res]} {
      error "calibration: no wire capacitance or resistance for $name ($label): $cap $res"
    }
    dict set caps $name [list $cap $res]
  }
  return $caps
}

proc ::summary {label} {
  puts "calibration $label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators -format end
}

# ------------------------------------------------------------------------------
# Estimate from global routes, as the flow's repair at global route sees it
# ------------------------------------------------------------------------------
source $::env(SCU_ROOT)/flow/setup.tcl
set ::scu::margins_closed 1
source $::env(SCU_ROOT)/flow/route.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
::summary "global-route estimate"
set estimated [::wire_caps $sample estimate]

# ------------------------------------------------------------------------------
# Extraction of the routed wires
# ------------------------------------------------------------------------------
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
::summary "extraction"
set extracted [::wire_caps $sample extraction]

proc ::ratio_line {label pairs} {
  set ratios {}
  set sum_est 0.0
  set sum_ext 0.0
  foreach {est ext} $pairs {
    set sum_est [expr {$sum_est + $est}]
    set sum_ext [expr {$sum_ext + $ext}]
    if {$est > 0} {
      lappend ratios [expr {$ext / $est}]
    }
  }
  set ratios [lsort -real $ratios]
  set n [llength $ratios]
  if {$n == 0 || $sum_est <= 0} {
    error "calibration: no net with an estimated $label"
  }
  puts [format "calibration result %s: %d nets, median ratio %.3f, 10%% %.3f, 90%% %.3f, total ratio %.3f" \
    $label $n [lindex $ratios [expr {$n / 2}]] [lindex $ratios [expr {$n / 10}]] \
    [lindex $ratios [expr {9 * $n / 10}]] [expr {$sum_ext / $sum_est}]]
}

# The estimate's networks carry no resistance that the resizer's sum reads, so
# only capacitance is compared; the ratio is given for all nets and by the
# estimated wire capacitance, in fF.
set all {}
set by_bin [dict create]
set bins {0 1 2 5 10 20 1e9}
foreach net $sample {
  set name [get_full_name $net]
  set est [lindex [dict get $estimated $name] 0]
  set ext [lindex [dict get $extracted $name] 0]
  set ext_res [lindex [dict get $extracted $name] 1]
  lappend all $est $ext
  puts "calibration net $name estimate $est F extraction $ext F, $ext_res ohm"
  for {set b 0} {$b < [llength $bins] - 1} {incr b} {
    if {$est * 1e15 >= [lindex $bins $b] && $est * 1e15 < [lindex $bins [expr {$b + 1}]]} {
      dict lappend by_bin $b $est $ext
    }
  }
}
::ratio_line "wire capacitance, all nets" $all
for {set b 0} {$b < [llength $bins] - 1} {incr b} {
  if {[dict exists $by_bin $b]} {
    ::ratio_line "wire capacitance, estimate [lindex $bins $b] to [lindex $bins [expr {$b + 1}]] fF" [dict get $by_bin $b]
  }
}
