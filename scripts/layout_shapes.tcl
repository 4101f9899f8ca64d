# ============================================================================
# layout_shapes.tcl
# Dump outline, macros, cells and pins for the picture
# ============================================================================
# Usage: openroad -no_init -exit scripts/layout_shapes.tcl
# Environment: ODB (database), SHAPES (output text file)

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Die outline and blockages
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [um [$point getX]] [um [$point getY]]
}
puts $out "outline $outline"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Instances by unit
# The unit is the name up to the first unescaped '/'. Clock tree buffers
# carry an escaped '\/' from their net name, so they count as top level.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set coords "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  if {[$master isBlock]} {
    puts $out "macro $coords [$inst getName]"
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } elseif {[regexp {^((?:[^/\\]|\\.)+)/} [$inst getName] -> unit]} {
    puts $out "cell $coords $unit"
  } else {
    puts $out "cell $coords top"
  }
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$bterm getName]"
  }
}
close $out
