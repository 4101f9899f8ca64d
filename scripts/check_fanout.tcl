# ============================================================================
# check_fanout.tcl
# Register fanout limit on a placed database
# ============================================================================
# Usage: openroad -no_init -exit scripts/check_fanout.tcl
# Environment: ODB (placed database), FANOUT_LIMIT (default 24)

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FANOUT FAIL: no database (set ODB)"
  exit 2
}
set limit 24
if {[info exists ::env(FANOUT_LIMIT)]} {
  set limit $::env(FANOUT_LIMIT)
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Registers by master name
# Flops and latches of the kit; clock gates drive clock nets and are left out.
set register_pattern {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}

set registers 0
set over {}
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $register_pattern $master]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set sinks [llength [$net getBTerms]]
    foreach sink [$net getITerms] {
      if {[$sink getIoType] eq "INPUT"} {
        incr sinks
      }
    }
    if {$sinks > $worst} {
      set worst $sinks
      set worst_name "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {$sinks > $limit} {
      lappend over "[$inst getName]/[[$iterm getMTerm] getName] $sinks"
    }
  }
}

# Verdict
if {$registers == 0} {
  puts "FANOUT FAIL: no register found in [$block getName]"
  exit 1
}
puts "registers        $registers"
puts "largest fanout   $worst ($worst_name)"
puts "limit            $limit"
puts "over the limit   [llength $over]"
foreach line [lrange $over 0 19] {
  puts "  $line"
}
if {[llength $over] > 0} {
  puts "FANOUT FAIL"
  exit 1
}
puts "FANOUT PASS"
