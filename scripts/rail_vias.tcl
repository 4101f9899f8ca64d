# ==============================================================================
# rail_vias.tcl
# Power grid vias on one standard-cell rail
# ==============================================================================
# Usage: openroad -no_init -exit scripts/rail_vias.tcl
# Environment: ODB (a database before the power grid, e.g. 2_3_floorplan_tapcell),
#              SRAM_HALO (the SRAM grid's -halo, four values), NET, RAIL_Y,
#              X_MIN and X_MAX (um)

foreach name {ODB SRAM_HALO NET RAIL_Y X_MIN X_MAX} {
  if {![info exists ::env($name)]} {
    puts "RAIL VIAS FAIL: $name not set"
    exit 2
  }
}
if {[llength $::env(SRAM_HALO)] != 4} {
  puts "RAIL VIAS FAIL: SRAM_HALO needs four values"
  exit 2
}

# Grid with the given halo
set script [file join [file dirname [info script]] .. flow pdn.tcl]
set channel [open $script]
set text [read $channel]
close $channel
set count [regsub {\-halo \{[^\}]*\}} $text "-halo {$::env(SRAM_HALO)}" text]
if {$count != 1} {
  puts "RAIL VIAS FAIL: expected one -halo in $script, found $count"
  exit 2
}
read_db $::env(ODB)
eval $text
pdngen

# Vias that touch the rail
set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  puts "RAIL VIAS FAIL: no net $::env(NET)"
  exit 2
}
set y    [ord::microns_to_dbu $::env(RAIL_Y)]
set xmin [ord::microns_to_dbu $::env(X_MIN)]
set xmax [ord::microns_to_dbu $::env(X_MAX)]
array set vias {}
set rail 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box yMin] > $y || [$box yMax] < $y || [$box xMax] < $xmin || [$box xMin] > $xmax} {
      continue
    }
    if {![$box isVia]} {
      if {[[$box getTechLayer] getName] eq "M1"} {
        incr rail
      }
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    incr vias([$via getName])
  }
}
if {$rail == 0} {
  puts "RAIL VIAS FAIL: no M1 rail of $::env(NET) at y = $::env(RAIL_Y) um"
  exit 1
}
foreach name [lsort [array names vias]] {
  puts [format "%-36s %d" $name $vias($name)]
}
puts "RAIL VIAS DONE: halo {$::env(SRAM_HALO)}, $::env(NET) rail at y = $::env(RAIL_Y) um,\
      x = $::env(X_MIN) to $::env(X_MAX) um"
