# ============================================================================
# check_vt_mix.tcl
# Threshold-voltage mix of the placed standard cells
# ============================================================================
# Usage: openroad -no_init -exit scripts/check_vt_mix.tcl
# Environment: ODB (placed or routed database), SLVT_LIMIT_PCT (default 32)

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "VTMIX FAIL: no database (set ODB)"
  exit 2
}
set limit 32.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit $::env(SLVT_LIMIT_PCT)
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Count logic cells by flavour
# Taps, fillers and decaps are physical only; macros are not standard cells.
array set count {L 0 R 0 SL 0 SRAM 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  incr count($flavour)
}

# Verdict
set total [expr {$count(L) + $count(R) + $count(SL) + $count(SRAM)}]
if {[llength $unknown] > 0} {
  puts "VTMIX FAIL: [llength $unknown] cells of unknown flavour, first [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "VTMIX FAIL: no standard cell found"
  exit 1
}
foreach flavour {L R SL SRAM} label {LVT RVT SLVT SRAM} {
  puts [format "%-5s %7d  %5.1f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "SLVT share %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
if {$share > $limit} {
  puts "VTMIX FAIL"
  exit 1
}
puts "VTMIX PASS"
