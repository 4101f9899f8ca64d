# ==============================================================================
# rc_fit.tcl
# Global-route wire length by layer against extraction
# ==============================================================================

# Runs through the flow's 'run' target like rc_calibration.tcl, in a variant
# that holds 5_route.odb, 5_route.sdc and 6_final.spef. It writes
# rc_fit_nets.tsv there for scripts/rc_fit.py.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(SCU_ROOT)/flow/gyula_scu.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Sample
# ------------------------------------------------------------------------------
# Same order and filter as rc_calibration.tcl, so that its sample (every 40th
# net) is a subset of this one at any step that divides 40.
set step [expr {[info exists ::env(FIT_STEP)] ? $::env(FIT_STEP) : 10}]
set sample {}
set index 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getITerms]] < 2} {
    continue
  }
  if {$index % $step == 0} {
    lappend sample [list $index $net]
  }
  incr index
}
puts "rc_fit: [llength $sample] nets sampled of $index"

proc ::net_figures {sample label} {
  set figures [dict create]
  set scene [sta::cmd_scene]
  foreach entry $sample {
    set net [lindex $entry 1]
    set cap [$net wire_capacitance $scene max]
    set res [rsz::sum_parasitic_network_resist $net]
    if {![string is double -strict $cap] || ![string is double -strict $res]} {
      error "rc_fit: no wire capacitance or resistance for [get_full_name $net] ($label): $cap $res"
    }
    dict set figures [lindex $entry 0] [list $cap $res]
  }
  return $figures
}

proc ::summary {label} {
  puts "rc_fit $label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
}

# ------------------------------------------------------------------------------
# Global route with the flow's settings
# ------------------------------------------------------------------------------
source $::env(SCU_ROOT)/flow/setup.tcl
set ::scu::margins_closed 1
source $::env(SCU_ROOT)/flow/route.tcl
set start [clock seconds]
global_route -congestion_iterations 30
puts "rc_fit: global route took [expr {[clock seconds] - $start}] s"

# ------------------------------------------------------------------------------
# Estimate with the platform's layer RC
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
::summary "platform estimate"
set platform [::net_figures $sample "platform estimate"]

# ------------------------------------------------------------------------------
# Length by layer
# ------------------------------------------------------------------------------
# The estimate's wire capacitance is linear in the layer capacitances, so
# with 1 fF/um on one layer and none on the others it reads that layer's
# length in um, exactly as the estimator counts it.
set layers {M1 M2 M3 M4 M5 M6 M7}
set lengths [dict create]
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing
  dict set lengths $layer [::net_figures $sample "length on $layer"]
  puts "rc_fit: lengths on $layer read"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
::summary "extraction"
set extracted [::net_figures $sample extraction]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set path $::env(RESULTS_DIR)/rc_fit_nets.tsv
set out [open $path w]
puts $out [join [concat index net pins platform_cap_f platform_res_ohm extracted_cap_f extracted_res_ohm \
  [lmap layer $layers {string cat length_ $layer _um}]] \t]
foreach entry $sample {
  lassign $entry index net
  set row [list $index [get_full_name $net] [llength [[sta::sta_to_db_net $net] getITerms]] \
    {*}[dict get $platform $index] {*}[dict get $extracted $index]]
  foreach layer $layers {
    lappend row [expr {[lindex [dict get $lengths $layer $index] 0] * 1e15}]
  }
  puts $out [join $row \t]
}
close $out
puts "rc_fit: [llength $sample] nets written to $path"
