# ==============================================================================
# scan_netlist.tcl
# Traces the scan chains and writes the netlist
# ==============================================================================
# Usage: SCAN_OUT=<folder> SCAN_ODB=<database> openroad -no_init -exit scripts/scan_netlist.tcl
#    or: SCAN_OUT=<folder> SCAN_NETLIST=<verilog> openroad -no_init -exit scripts/scan_netlist.tcl

set chains       16
set ring_chain   15
set driven_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_in scan_out}

proc stop {message} {
  puts "SCAN TRACE FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------
# Every source of a net, as {port bterm} or {pin iterm}
proc drivers_of {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walks from scan_out back to scan_in through SI pins, buffers and inverters.
# Returns the flops from scan_in to scan_out and the number of inverters.
proc trace_chain {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set flops {}
  set inverters 0
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      error "an open input after [llength $flops] flops"
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      error "net [$net getName] has [llength $drivers] drivers"
    }
    lassign [lindex $drivers 0] kind object

    if {$kind eq "port"} {
      if {[$object getName] ne "scan_in\[$chain\]"} {
        error "reaches port [$object getName]"
      }
      break
    }

    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$object getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict exists $seen $inst]} {
        error "loops at [$inst getName]"
      }
      dict set seen $inst 1
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_inverter $master]} {
      incr inverters
      set net [input_net $inst]
    } elseif {[is_buffer $master]} {
      set net [input_net $inst]
    } else {
      error "reaches $pin of [$inst getName] ($master)"
    }
  }
  return [list [lreverse $flops] $inverters]
}

# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------
if {![info exists ::env(SCAN_OUT)]} {
  stop "SCAN_OUT is not set"
}
set out $::env(SCAN_OUT)
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(SCAN_NETLIST)]} {
  if {![file exists $::env(SCAN_NETLIST)]} {
    stop "no netlist $::env(SCAN_NETLIST)"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_verilog $::env(SCAN_NETLIST)
  link_design gyula_scu
} elseif {[info exists ::env(SCAN_ODB)]} {
  if {![file exists $::env(SCAN_ODB)]} {
    stop "no database $::env(SCAN_ODB)"
  }
  read_db $::env(SCAN_ODB)
} else {
  stop "neither SCAN_ODB nor SCAN_NETLIST is set"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in the input"
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
set port_names {}
set port_direction [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set base [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  if {![dict exists $port_direction $base]} {
    lappend port_names $base
    dict set port_direction $base [$bterm getIoType]
  }
}
foreach name $driven_ports {
  if {![dict exists $port_direction $name]} {
    stop "no port $name"
  }
}
foreach name {scan_in scan_out} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[\[0-9\]+\\\]$" [$bterm getName]]} {
      incr count
    }
  }
  if {$count != $chains} {
    stop "$name has $count bits, $chains chains are expected"
  }
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------
set chain_flops  [dict create]
set owner        [dict create]
set lengths      {}
set inversions   {}
set trace_lines  {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length -1
  set inverted 0
  if {[catch {trace_chain $block $chain} result]} {
    lappend trace_lines "chain $chain: FAIL trace $result"
  } else {
    lassign $result flops inverters
    set shared ""
    foreach flop $flops {
      if {[dict exists $owner $flop]} {
        set shared "shares [$flop getName] with chain [dict get $owner $flop]"
        break
      }
      dict set owner $flop $chain
    }
    if {$shared ne ""} {
      lappend trace_lines "chain $chain: FAIL trace $shared"
    } elseif {![llength $flops]} {
      lappend trace_lines "chain $chain: FAIL trace holds no scan flop"
    } else {
      set length [llength $flops]
      set inverted [expr {($length + $inverters) % 2}]
      dict set chain_flops $chain $flops
      lappend trace_lines "chain $chain length $length inverted $inverted"
    }
  }
  lappend lengths $length
  lappend inversions $inverted
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan_netlist: [dict size $owner] of $scan_flops scan flops traced on $chains chains"

# ------------------------------------------------------------------------------
# Broken chain for the self-test
# ------------------------------------------------------------------------------
# Moves one SI pin to the net before the flop ahead of it, so the simulated
# chain is one flop shorter than the traced one.
if {[info exists ::env(SCAN_BREAK_CHAIN)] && $::env(SCAN_BREAK_CHAIN) ne ""} {
  set chain $::env(SCAN_BREAK_CHAIN)
  if {![dict exists $chain_flops $chain] || [llength [dict get $chain_flops $chain]] < 2} {
    stop "chain $chain cannot be broken"
  }
  set flops [dict get $chain_flops $chain]
  set middle [expr {[llength $flops] / 2}]
  set skipped [lindex $flops [expr {$middle - 1}]]
  set moved [lindex $flops $middle]
  set bypass [[$skipped findITerm SI] getNet]
  set pin [$moved findITerm SI]
  $pin disconnect
  $pin connect $bypass
  puts "scan_netlist: chain $chain broken, SI of [$moved getName] bypasses [$skipped getName]"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
write_verilog $out/netlist.v

set file [open $out/trace.txt w]
puts $file [join $trace_lines \n]
close $file

# Plain assignments rather than array parameters, which Icarus lacks
set file [open $out/chains.svh w]
puts $file "// Generated by scripts/scan_netlist.tcl from [$block getName]"
puts $file "localparam int CHAINS     = $chains;"
puts $file "localparam int RING_CHAIN = $ring_chain;"
puts $file "localparam int LONGEST    = [tcl::mathfunc::max 0 {*}$lengths];"
puts $file ""
puts $file "int chain_length   \[CHAINS\];"
puts $file "bit chain_inverted \[CHAINS\];"
puts $file ""
puts $file "task automatic load_chains;"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $file "  chain_length\[$chain\] = [lindex $lengths $chain];"
  puts $file "  chain_inverted\[$chain\] = [lindex $inversions $chain];"
}
puts $file "endtask"
close $file

# Inputs that the testbench does not drive are tied low, outputs left open
set connections {}
foreach name $port_names {
  if {$name in $driven_ports} {
    lappend connections "  .$name\($name\)"
  } elseif {[dict get $port_direction $name] eq "INPUT"} {
    lappend connections "  .$name\('0\)"
  } else {
    lappend connections "  .$name\(\)"
  }
}
set file [open $out/dut.svh w]
puts $file "// Generated by scripts/scan_netlist.tcl from [$block getName]"
puts $file "[$block getName] dut ("
puts $file [join $connections ",\n"]
puts $file ");"
close $file

set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
}
set file [open $out/masters.txt w]
foreach name [lsort [dict keys $masters]] {
  set master [dict get $masters $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts $file "$name [$master getType] $signals"
}
close $file

puts "scan_netlist: wrote $out/netlist.v"
