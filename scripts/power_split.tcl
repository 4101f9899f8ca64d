# ============================================================================
# power_split.tcl
# Workload power by group of cells and by unit
# ============================================================================
# Usage: openroad -no_init -exit scripts/power_split.tcl
# Environment: SIGNOFF_POWER (the power folder of a sign-off run, whose
# script names the Liberty files, database, parasitics and workload
# activity that it used, and whose ports.sdc holds the port drivers and
# loads), POWER_OUT (table to write). The totals are therefore the sign-off
# run's own.

foreach name {SIGNOFF_POWER POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "POWER SPLIT FAIL: $name is not set"
    exit 2
  }
}
set script $::env(SIGNOFF_POWER)/power.tcl
set port_sdc $::env(SIGNOFF_POWER)/ports.sdc
foreach path [list $script $port_sdc] {
  if {![file exists $path]} {
    puts "POWER SPLIT FAIL: $path is missing"
    exit 2
  }
}

# The sign-off script's inputs, from its variable lines
namespace eval ::so {}
set found {}
set in [open $script]
foreach line [split [read $in] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line -> name]} {
    eval $line
    lappend found $name
  }
}
close $in
if {[llength [lsort -unique $found]] != 4} {
  puts "POWER SPLIT FAIL: $script names only [lsort -unique $found] of libs, odb, spef and annotate"
  exit 2
}
foreach path [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate]] {
  if {![file exists $path]} {
    puts "POWER SPLIT FAIL: $path is missing"
    exit 2
  }
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

# Read the SPEF with its own divider. Under the default one, the gated
# subtrees' clock nets, whose names hold an escaped '/', are not found and
# keep no wire capacitance.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::so::spef] 1]
if {$divider eq ""} {
  puts "POWER SPLIT FAIL: $::so::spef has no *DIVIDER line"
  exit 2
}
sta::set_path_divider $divider
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_sdc
source $::so::annotate

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Registers are the timer's; clock cells drive a clock (tree buffers and
# gates); macros are the SRAMs. Register power is split into the part that
# its clock pin draws and the rest, by computing it again with every other
# pin of the register quiet.
set scene [sta::cmd_scene]
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# The sign-off run's own grouping of the instances, from its clocks.log
array set group_of {}
set clocks_log $::env(SIGNOFF_POWER)/clocks.log
if {![file exists $clocks_log]} {
  puts "POWER SPLIT FAIL: $clocks_log is missing"
  exit 2
}
set in [open $clocks_log]
foreach line [split [read $in] \n] {
  if {[regexp {^GROUP (clock|sequential) (\S+)$} $line -> kind name]} {
    set group_of($name) [expr {$kind eq "clock" ? "clock" : "register"}]
  }
}
close $in
if {[array size group_of] == 0} {
  puts "POWER SPLIT FAIL: $clocks_log has no GROUP lines"
  exit 2
}

# A gated subtree's clock cells are named after the gate's net, which
# begins with the unit (clkbuf_1_0__f_clip/..., clkbuf_leaf_3_plane/...).
proc unit_of {name} {
  if {[regexp {^clk[a-z]*(?:_leaf)?[_0-9]*(?:f_)?([a-z][a-z_]*)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

array set power {}
proc add {group unit watts} {
  global power
  if {![info exists power($group,$unit)]} {
    set power($group,$unit) 0.0
  }
  set power($group,$unit) [expr {$power($group,$unit) + $watts}]
}

set registers {}
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  if {[string match fakeram* $cell]} {
    set group macro
  } elseif {[info exists group_of($name)]} {
    set group $group_of($name)
  } else {
    set group combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set unit [unit_of $name]
  add $group $unit [expr {$internal + $switching}]
  add leakage $unit $leakage
  if {$group eq "register"} {
    lappend registers $inst
    set full($name) [expr {$internal + $switching}]
  }
  incr count
}
if {$count == 0 || [llength $registers] == 0} {
  puts "POWER SPLIT FAIL: no instances or no registers in $::so::odb"
  exit 1
}

# Register clock pins alone
# Every register pin but CLK (the kit's clock pin name) is made quiet.
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "internal" || [$pin is_pwr_gnd]} {
      continue
    }
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      set_power_activity -pins $pin -density 0 -duty 0.5
    }
  }
}
foreach inst $registers {
  set name [plain $inst]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set clock_part [expr {$internal + $switching}]
  set unit [unit_of $name]
  add register_clock $unit $clock_part
  add register_data $unit [expr {$full($name) - $clock_part}]
}

# ----------------------------------------------------------------------------
# Table in mW, a row per unit
# ----------------------------------------------------------------------------
# Every group but leakage is dynamic power (internal and switching). The
# register group itself is split into its clock and data parts.
set groups {clock register_clock register_data combinational macro leakage}
set units {}
foreach key [array names power] {
  lappend units [lindex [split $key ,] 1]
}
set units [lsort -unique $units]
set out [open $::env(POWER_OUT) w]
puts $out [join [concat unit $groups total] \t]
array set column {}
foreach unit $units {
  set row [list $unit]
  set sum 0.0
  foreach group $groups {
    set value 0.0
    if {[info exists power($group,$unit)]} {
      set value [expr {$power($group,$unit) * 1e3}]
    }
    lappend row [format %.3f $value]
    set sum [expr {$sum + $value}]
    if {![info exists column($group)]} {
      set column($group) 0.0
    }
    set column($group) [expr {$column($group) + $value}]
  }
  lappend row [format %.3f $sum]
  puts $out [join $row \t]
}
set row [list total]
set sum 0.0
foreach group $groups {
  lappend row [format %.3f $column($group)]
  set sum [expr {$sum + $column($group)}]
}
lappend row [format %.3f $sum]
puts $out [join $row \t]
close $out
puts "POWER SPLIT DONE: [llength $units] units, $count instances, [format %.3f $sum] mW"
