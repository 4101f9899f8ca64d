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

# Die outline
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set coords "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  if {[$master isBlock]} {
    puts $out "macro $coords [$inst getName]"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
    puts $out "flop $coords"
  } else {
    puts $out "cell $coords"
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$bterm getName]"
  }
}
close $out
