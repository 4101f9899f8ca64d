# ==============================================================================
# clock_report.tcl
# Clock tree figures at one corner
# ==============================================================================
# Usage: openroad -no_init -exit flow/clock_report.tcl
# Environment: ODB (database with clock trees), CORNER (SS, FF or TT),
#              REPORT_DIR (for the power report), SCU_ROOT, FLOW_HOME
#
# Every database is read with the placement estimate of the clock tree
# stage, a global-routed one too: read_guides gives no parasitics
# (GRT-0008), so the routes themselves are not read.

foreach name {ODB CORNER REPORT_DIR SCU_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "CLOCK REPORT FAIL: $name not set"
    exit 2
  }
}
if {![file exists $::env(ODB)]} {
  puts "CLOCK REPORT FAIL: no database $::env(ODB)"
  exit 2
}
set corner $::env(CORNER)
if {$corner ni {SS FF TT}} {
  puts "CLOCK REPORT FAIL: corner $corner is not SS, FF or TT"
  exit 2
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $family _] name date
    read_liberty $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $::env(ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The clock tree stage's estimate, clock wires on M5 (flow/clock.tcl)
source $::env(SCU_ROOT)/flow/rc.tcl
set_wire_rc -clock -layer M5
set parasitics -placement
set parasitics_source "placement estimate, clock wires on M5"
estimate_parasitics $parasitics
set ::clock_tree_built 1
read_sdc $::env(SCU_ROOT)/flow/gyula_scu.sdc
estimate_parasitics $parasitics

puts "corner       $corner"
puts "database     $::env(ODB)"
puts "parasitics   $parasitics_source"

# ------------------------------------------------------------------------------
# Tree walk from each clock port
# ------------------------------------------------------------------------------
# Every buffer, inverter and clock gate below a port is a tree node. A node
# whose output drives nothing is a dummy load, and every other cell on a clock
# net is a sink.
proc ::tree_node_kind {master} {
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return buffer
  }
  return sink
}

array set path_of {}
array set clock_of {}
set sinks {}
foreach clock {core_clk ring_clk} {
  set buffers($clock) 0
  set dummies($clock) 0
  array unset masters_$clock
  set port_net [[$block findBTerm $clock] getNet]
  set path_of([$port_net getName]) {}
  set stack [list $port_net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set path $path_of([$net getName])
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [tree_node_kind $master]
      if {$kind eq "sink"} {
        lappend sinks [list $iterm $clock $path]
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        incr dummies($clock)
        continue
      }
      if {$kind eq "buffer"} {
        incr buffers($clock)
        set key masters_${clock}($master)
        if {![info exists $key]} {
          set $key 0
        }
        incr $key
      }
      set child [$output getNet]
      set path_of([$child getName]) [concat $path [list $inst]]
      lappend stack $child
    }
  }
}

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------
set half [expr {[[$block getDieArea] xMax] / 2.0 / [$block getDbUnitsPerMicron]}]
proc ::area_of {inst half} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$y >= $half} {
    return nw
  }
  if {$x >= $half} {
    return se
  }
  return sw
}

proc ::pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late and early arrival at a node's output, cached by instance name
array set node_late {}
array set node_early {}
proc ::node_arrivals {inst} {
  set name [$inst getName]
  if {![info exists ::node_late($name)]} {
    set pin [pin_of [$inst getFirstOutput]]
    set ::node_late($name) [get_property $pin arrival_max_rise]
    set ::node_early($name) [get_property $pin arrival_min_rise]
  }
  return [list $::node_late($name) $::node_early($name)]
}

set unread 0
set records {}
foreach entry $sinks {
  lassign $entry iterm clock path
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [pin_of $iterm]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    incr unread
    continue
  }
  set gate ""
  set levels 0
  foreach node $path {
    if {[string match ICG* [[$node getMaster] getName]]} {
      set gate [$node getName]
    } else {
      incr levels
    }
  }
  set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
  lappend records [list $inst $clock $kind [area_of $inst $half] $gate $levels $late $early $path]
}
if {$unread > 0} {
  puts "CLOCK REPORT FAIL: $unread clock sinks without an arrival"
  exit 1
}

proc ::summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [expr {$sum / $count}] [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values]]
}

# ------------------------------------------------------------------------------
# Insertion by clock, area and gate
# ------------------------------------------------------------------------------
puts ""
puts [format "%-28s %6s %8s %8s %8s %8s" group sinks mean min max "sd"]
foreach clock {core_clk ring_clk} {
  foreach selection {all ungated gated sram nw se sw} {
    set values {}
    foreach record $records {
      lassign $record inst record_clock kind area gate levels late
      if {$record_clock ne $clock} {
        continue
      }
      switch $selection {
        all     { set take [expr {$kind eq "register"}] }
        ungated { set take [expr {$kind eq "register" && $gate eq ""}] }
        gated   { set take [expr {$kind eq "register" && $gate ne ""}] }
        sram    { set take [expr {$kind eq "sram"}] }
        default { set take [expr {$kind eq "register" && $area eq $selection}] }
      }
      if {$take} {
        lappend values $late
      }
    }
    lassign [summary $values] count mean low high
    if {$count == 0} {
      continue
    }
    set square 0.0
    foreach value $values {
      set square [expr {$square + ($value - $mean) ** 2}]
    }
    set deviation [expr {sqrt($square / $count)}]
    puts [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" "$clock $selection" $count $mean $low $high $deviation]
    set mean_of($clock,$selection) $mean
  }
}

# Each clock gate's registers against the ungated registers of its clock
array set gate_values {}
foreach record $records {
  lassign $record inst clock kind area gate levels late
  if {$gate ne "" && $kind eq "register"} {
    lappend gate_values($gate) $late
  }
}
set offsets {}
foreach gate [lsort [array names gate_values]] {
  lassign [summary $gate_values($gate)] count mean low high
  lappend offsets [expr {$mean - $mean_of(core_clk,ungated)}]
}
if {[llength $offsets]} {
  puts [format "gated groups %d, mean against ungated %+.1f to %+.1f ps" [llength $offsets] \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

foreach record $records {
  lassign $record inst clock kind area gate levels late
  if {$kind eq "sram"} {
    puts [format "sram %-42s %8.1f" [$inst getName] $late]
  }
}

# Clock path of the latest and the median ungated register
set ungated {}
foreach record $records {
  lassign $record inst clock kind area gate levels late
  if {$clock eq "core_clk" && $kind eq "register" && $gate eq ""} {
    lappend ungated $record
  }
}
set ungated [lsort -real -index 6 $ungated]
foreach {label record} [list latest [lindex $ungated end] median [lindex $ungated [expr {[llength $ungated] / 2}]]] {
  lassign $record inst clock kind area gate levels late early path
  puts [format "%s ungated: %s %.1f ps" $label [$inst getName] $late]
  foreach node $path {
    set input [expr {[string match ICG* [[$node getMaster] getName]] ? "CLK" : "A"}]
    set arrival [get_property [get_pins "[$node getName]/$input"] arrival_max_rise]
    lassign [$node getLocation] x y
    puts [format "  %-40s %-22s %7.1f %7.1f %7.1f" [$node getName] [[$node getMaster] getName] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] \
            [expr {$y / double([$block getDbUnitsPerMicron])}] $arrival]
  }
}

# ------------------------------------------------------------------------------
# Buffers and levels
# ------------------------------------------------------------------------------
puts ""
foreach clock {core_clk ring_clk} {
  set depths {}
  foreach record $records {
    lassign $record inst record_clock kind area gate levels
    if {$record_clock eq $clock} {
      lappend depths $levels
    }
  }
  lassign [summary $depths] count mean low high
  puts [format "tree %-9s buffers %5d dummies %5d levels %d to %d (mean %.1f)" \
          $clock $buffers($clock) $dummies($clock) $low $high $mean]
  foreach master [lsort [array names masters_$clock]] {
    puts [format "  %-24s %5d" $master [set masters_${clock}($master)]]
  }
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------
# Registers that a data port reaches or that reach one, against the mean of
# their clock's registers
proc ::is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(vtx_|idx_|rast_|ring_in_|ring_out_)} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } else {
    lappend output_nets [$bterm getNet]
  }
}

array set port_register {}
array set seen {}
set stack $input_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set port_register([$inst getName]) 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [[$output getNet] getSigType] eq "SIGNAL"
          && ![info exists seen([[$output getNet] getName])]} {
        set seen([[$output getNet] getName]) 1
        lappend stack [$output getNet]
      }
    }
  }
}
array unset seen
set stack $output_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      set port_register([$inst getName]) 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && [[$input getNet] getSigType] eq "SIGNAL"
          && ![info exists seen([[$input getNet] getName])]} {
        set seen([[$input getNet] getName]) 1
        lappend stack [$input getNet]
      }
    }
  }
}
foreach clock {core_clk ring_clk} {
  set deviations {}
  foreach record $records {
    lassign $record inst record_clock kind area gate levels late
    if {$record_clock eq $clock && $kind eq "register" && [info exists port_register([$inst getName])]} {
      lappend deviations [expr {$late - $mean_of($clock,all)}]
    }
  }
  lassign [summary $deviations] count mean low high
  puts [format "port registers %-9s %5d, against the clock's mean %+.1f to %+.1f ps" \
          $clock $count $low $high]
}

# ------------------------------------------------------------------------------
# OCV pessimism between areas
# ------------------------------------------------------------------------------
# For a pair of registers, the derates open late against early arrival on
# the part of the two clock paths below their last common node. Half the
# late-to-early gap of each sink, less that of the common node, summed over
# the pair, is the pessimism that common path removal leaves in a setup or
# hold check between them. Pairs are drawn at random with a fixed seed.
foreach area {nw se sw} {
  set members($area) {}
}
foreach record $records {
  lassign $record inst clock kind area gate levels late early path
  if {$clock eq "core_clk" && $kind eq "register"} {
    lappend members($area) $record
  }
}
expr {srand(15)}
set pairs 2000
puts ""
puts [format "%-10s %8s %14s" "areas" "ocv ps" "shared late ps"]
foreach {first second} {sw sw nw nw se se sw nw sw se nw se} {
  set pessimism 0.0
  set shared 0.0
  for {set i 0} {$i < $pairs} {incr i} {
    set a [lindex $members($first) [expr {int(rand() * [llength $members($first)])}]]
    set b [lindex $members($second) [expr {int(rand() * [llength $members($second)])}]]
    set path_a [lindex $a 8]
    set path_b [lindex $b 8]
    set common ""
    foreach node_a $path_a node_b $path_b {
      if {$node_a eq "" || $node_a ne $node_b} {
        break
      }
      set common $node_a
    }
    if {$common eq ""} {
      set common_late 0.0
      set common_early 0.0
    } else {
      lassign [node_arrivals $common] common_late common_early
    }
    set gap_a [expr {[lindex $a 6] - [lindex $a 7] - ($common_late - $common_early)}]
    set gap_b [expr {[lindex $b 6] - [lindex $b 7] - ($common_late - $common_early)}]
    set pessimism [expr {$pessimism + ($gap_a + $gap_b) / 2.0}]
    set shared [expr {$shared + $common_late}]
  }
  puts [format "%-10s %8.1f %14.1f" "$first-$second" [expr {$pessimism / $pairs}] \
          [expr {$shared / $pairs}]]
}

# ------------------------------------------------------------------------------
# Slack and hold buffers
# ------------------------------------------------------------------------------
# The resizer names each hold buffer that it inserts hold<N>.
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  }
}
puts ""
puts [format "hold buffers %d, %.1f um2" $hold_buffers $hold_area]
array set prefix_count {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [regexp {^([A-Za-z_]+?)_?[0-9]} [$inst getName] -> prefix]} {
    incr prefix_count($prefix)
  }
}
foreach prefix [lsort [array names prefix_count]] {
  if {$prefix_count($prefix) >= 20} {
    puts [format "  buffers named %-12s %6d" $prefix $prefix_count($prefix)]
  }
}
puts [format "setup worst %8.2f ps, total %10.2f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "hold  worst %8.2f ps, total %10.2f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -format full_clock_expanded -fields {fanout}
report_checks -path_delay min -format full_clock_expanded -fields {fanout}
report_checks -path_delay min -from [get_ports {scan_in[*]}] -format full_clock_expanded -fields {fanout}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Vectorless: the clocks toggle every cycle and every other net at the tool's
# default activity.
if {$corner eq "TT"} {
  set power_file $::env(REPORT_DIR)/power_$corner.rpt
  report_power > $power_file
  set found 0
  set file [open $power_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^(Clock|Total)\s} $line]} {
      puts "power $line"
      incr found
    }
  }
  close $file
  if {$found != 2} {
    puts "CLOCK REPORT FAIL: no Clock or Total row in $power_file"
    exit 1
  }
}
puts "CLOCK REPORT DONE"
