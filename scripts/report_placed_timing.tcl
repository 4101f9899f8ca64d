# ============================================================================
# report_placed_timing.tcl
# Setup and hold at SS on a placed database
# ============================================================================
# Usage: openroad -no_init -exit scripts/report_placed_timing.tcl
# Environment: ODB (database), SDC (constraints), PATHS (paths to list, default 30),
#              CLOCK_TREE_BUILT (set to 1 on a database with clock trees)

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "TIMING FAIL: $name missing"
    exit 2
  }
}
set paths 30
if {[info exists ::env(PATHS)]} {
  set paths $::env(PATHS)
}

# Slow-corner libraries of every flavour, and the SRAM views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib*]] {
  if {[string match *FAKE* $lib] || [string match *SRAM_SS* $lib]} {
    continue
  }
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
estimate_parasitics -placement

# Summary
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [llength [sta::endpoint_violation_count max]]"

# Worst endpoints, one path each
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
