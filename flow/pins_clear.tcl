# ==============================================================================
# pins_clear.tcl
# Ports moved off power-stripe columns
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A pin that lies in the column of a stripe on its own layer can only be
# reached by a wire that runs into the stripe's end, which the detailed router
# left as a spacing and end-of-line violation (ring_in_data[8] on M5 against
# VSS, runs 08 and 09). The stripes are read from the built grid, and every
# such pin moves along its edge, a track at a time, until its column is clear
# of stripes and of other pins by two tracks.

# ------------------------------------------------------------------------------
# Stripes by layer
# ------------------------------------------------------------------------------
set stripes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict lappend stripes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc ::scu::track_pitch {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  return [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

# Across: the pin's extent across its layer's direction, [lo hi]. Reach: the
# distance along the layer within which a stripe still blocks the pin.
proc ::scu::column_blocked {lo hi along_lo along_hi vertical boxes clear reach} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$vertical} {
      set box_lo $x0; set box_hi $x1; set run_lo $y0; set run_hi $y1
    } else {
      set box_lo $y0; set box_hi $y1; set run_lo $x0; set run_hi $x1
    }
    if {$box_hi + $clear <= $lo || $box_lo - $clear >= $hi} {
      continue
    }
    if {$run_lo - $reach >= $along_hi || $run_hi + $reach <= $along_lo} {
      continue
    }
    return 1
  }
  return 0
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list $bterm [$box getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set reach [scu::dbu 10.0]
set moved 0
foreach pin $pins {
  lassign $pin bterm layer x0 y0 x1 y1
  set name [$layer getName]
  if {![dict exists $stripes $name]} {
    continue
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [scu::track_pitch $layer]
  set clear [expr {2 * $pitch}]
  if {$vertical} {
    set lo $x0; set hi $x1; set along_lo $y0; set along_hi $y1
  } else {
    set lo $y0; set hi $y1; set along_lo $x0; set along_hi $x1
  }
  set boxes [dict get $stripes $name]
  if {![scu::column_blocked $lo $hi $along_lo $along_hi $vertical $boxes $clear $reach]} {
    continue
  }

  # Other pins on this layer
  set others {}
  foreach other $pins {
    lassign $other other_term other_layer ox0 oy0 ox1 oy1
    if {$other_term ne $bterm && $other_layer eq $layer} {
      lappend others [list $ox0 $oy0 $ox1 $oy1]
    }
  }

  set shift ""
  for {set step 1} {$step <= 40 && $shift eq ""} {incr step} {
    foreach sign {1 -1} {
      set offset [expr {$sign * $step * $pitch}]
      set new_lo [expr {$lo + $offset}]
      set new_hi [expr {$hi + $offset}]
      if {![scu::column_blocked $new_lo $new_hi $along_lo $along_hi $vertical $boxes $clear $reach]
          && ![scu::column_blocked $new_lo $new_hi $along_lo $along_hi $vertical $others $clear 0]} {
        set shift $offset
        break
      }
    }
  }
  if {$shift eq ""} {
    error "pins_clear: no free column within 40 tracks for [$bterm getName] on $name"
  }

  set width  [scu::um [expr {$x1 - $x0}]]
  set height [scu::um [expr {$y1 - $y0}]]
  if {$vertical} {
    set cx [scu::um [expr {($x0 + $x1) / 2 + $shift}]]
    set cy [scu::um [expr {($y0 + $y1) / 2}]]
  } else {
    set cx [scu::um [expr {($x0 + $x1) / 2}]]
    set cy [scu::um [expr {($y0 + $y1) / 2 + $shift}]]
  }
  place_pin -pin_name [$bterm getName] -layer $name -location [list $cx $cy] \
    -pin_size [list $width $height]
  puts [format "pins_clear: %s on %s moved %.3f um" [$bterm getName] $name [scu::um $shift]]
  incr moved

  # Later pins see the new position
  set index [lsearch -exact -index 0 $pins $bterm]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pins [lreplace $pins $index $index [list $bterm $layer \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
puts "pins_clear: $moved pins moved off stripe columns"
