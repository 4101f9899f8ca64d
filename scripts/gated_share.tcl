# ============================================================================
# gated_share.tcl
# Registers behind a clock gate, by unit
# ============================================================================
# Usage: openroad -no_init -exit scripts/gated_share.tcl
# Environment: ODB (any database from synthesis on)

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "GATED SHARE FAIL: no database (set ODB)"
  exit 2
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Registers by master name, as in check_fanout.tcl
set register_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set gate_pattern     {^ICG}

# Walk from a clock pin's net up through buffers and inverters. The result
# is the gate, the port or the first cell that is neither.
proc clock_source {net} {
  global gate_pattern
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[regexp $gate_pattern $name]} {
      return gate
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $name]} {
      return "other:$name"
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return undriven
    }
    set net $next
  }
  return deep
}

# ----------------------------------------------------------------------------
# Count by unit
# ----------------------------------------------------------------------------
# The unit is the instance name up to the first unescaped '/'.
array set total {}
array set gated {}
set unknown 0
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $register_pattern $master]} {
    continue
  }
  set clock ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set clock [$iterm getNet]
      break
    }
  }
  if {$clock eq "" || $clock eq "NULL"} {
    puts "GATED SHARE FAIL: [$inst getName] has no clock net"
    exit 1
  }
  if {![regexp {^((?:[^/\\]|\\.)+)/} [$inst getName] -> unit]} {
    set unit top
  }
  if {![info exists total($unit)]} {
    set total($unit) 0
    set gated($unit) 0
  }
  incr registers
  incr total($unit)
  set source [clock_source $clock]
  if {$source eq "gate"} {
    incr gated($unit)
  } elseif {$source ne "port"} {
    incr unknown
    if {$unknown <= 5} {
      puts "clock of [$inst getName] traced to $source"
    }
  }
}

if {$registers == 0} {
  puts "GATED SHARE FAIL: no registers in $::env(ODB)"
  exit 1
}
if {$unknown > 0} {
  puts "GATED SHARE FAIL: $unknown clock pins traced to neither a gate nor a port"
  exit 1
}

puts [format "%-16s %9s %9s %7s" unit registers gated share]
set all_gated 0
foreach unit [lsort [array names total]] {
  puts [format "%-16s %9d %9d %6.1f%%" $unit $total($unit) $gated($unit) \
    [expr {100.0 * $gated($unit) / $total($unit)}]]
  incr all_gated $gated($unit)
}
puts [format "%-16s %9d %9d %6.1f%%" total $registers $all_gated [expr {100.0 * $all_gated / $registers}]]
puts "GATED SHARE DONE"
