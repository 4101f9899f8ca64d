# ============================================================================
# report_clock_arrivals.tcl
# Clock arrival at every register, grouped by clock gate and by leaf buffer
# ============================================================================
# Usage: openroad -no_init -exit scripts/report_clock_arrivals.tcl
# Environment: ODB (database with clock trees), SDC (constraints),
#              LEAVES (slowest leaf buffers to list, default 20),
#              SPEF (optional: parasitics; default placement estimate)
#
# An analysis report, not a check: it prints, at the SS corner with
# propagated clocks, the mean, least and greatest rising clock arrival of
# the registers behind each clock gate and of the ungated registers of each
# clock (gated groups against core_clk's ungated registers), then
# the leaf buffers whose registers arrive furthest from their group's mean.

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ARRIVALS FAIL: $name missing"
    exit 2
  }
}
set leaves_listed 20
if {[info exists ::env(LEAVES)]} {
  set leaves_listed $::env(LEAVES)
}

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
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# The cell that drives a net, or NULL
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Walk up through buffers and inverters to the first clock gate
proc gate_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      return "ungated:[$net getName]"
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      return "ungated:[$net getName]"
    }
    set net $input
  }
  return "ungated:[$net getName]"
}

set block [ord::get_db_block]
array set sum {}
array set count {}
array set low {}
array set high {}
array set leaf_sum {}
array set leaf_count {}
array set leaf_group {}
array set gate_cache {}
set unread 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    incr unread
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    incr unread
    continue
  }
  set net [$iterm getNet]
  set net_name [$net getName]
  if {![info exists gate_cache($net_name)]} {
    set gate_cache($net_name) [gate_of $net]
  }
  set group $gate_cache($net_name)
  if {![info exists count($group)]} {
    set sum($group) 0.0
    set count($group) 0
    set low($group) $arrival
    set high($group) $arrival
  }
  set sum($group) [expr {$sum($group) + $arrival}]
  incr count($group)
  set low($group) [expr {min($low($group), $arrival)}]
  set high($group) [expr {max($high($group), $arrival)}]

  set leaf [driver_inst $net]
  set leaf_name [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}]
  if {![info exists leaf_count($leaf_name)]} {
    set leaf_sum($leaf_name) 0.0
    set leaf_count($leaf_name) 0
  }
  set leaf_sum($leaf_name) [expr {$leaf_sum($leaf_name) + $arrival}]
  incr leaf_count($leaf_name)
  set leaf_group($leaf_name) $group
}

if {$unread > 0} {
  puts "ARRIVALS FAIL: $unread register clock pins without an arrival"
  exit 1
}
# Gated groups are compared with the ungated registers of core_clk
set reference "ungated:core_clk"
if {![info exists count($reference)]} {
  puts "ARRIVALS FAIL: no ungated core_clk registers found"
  exit 1
}

set base [expr {$sum($reference) / $count($reference)}]
puts [format "%-44s %6s %8s %8s %8s %8s" group regs mean min max "mean-ref"]
foreach group [lsort [array names count]] {
  set mean [expr {$sum($group) / $count($group)}]
  puts [format "%-44s %6d %8.1f %8.1f %8.1f %+8.1f" $group $count($group) $mean \
          $low($group) $high($group) [expr {$mean - $base}]]
}

puts ""
puts "leaf buffers furthest from their group's mean (ps):"
set rows {}
foreach leaf [array names leaf_count] {
  set group $leaf_group($leaf)
  set mean [expr {$leaf_sum($leaf) / $leaf_count($leaf)}]
  set group_mean [expr {$sum($group) / $count($group)}]
  lappend rows [list $leaf $group $leaf_count($leaf) $mean [expr {$mean - $group_mean}]]
}
set rows [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 4]) < abs([lindex $b 4]) ? -1 : (abs([lindex $a 4]) > abs([lindex $b 4]) ? 1 : 0)}
}}} $rows]
foreach row [lrange $rows 0 [expr {$leaves_listed - 1}]] {
  lassign $row leaf group regs mean offset
  puts [format "  %-44s %-30s %4d %8.1f %+8.1f" $leaf $group $regs $mean $offset]
}
