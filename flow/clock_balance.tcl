# ==============================================================================
# clock_balance.tcl
# Region taps and clock gates of the designed tree balanced
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc ::scu::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::scu::arrival {iterm} {
  return [get_property [scu::sta_pin $iterm] arrival_max_rise]
}

proc ::scu::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins below a net, through buffers
proc ::scu::pins_below {net} {
  set pins {}
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      } else {
        lappend pins [scu::sta_pin $iterm]
      }
    }
  }
  return $pins
}

# A pad buffer ahead of one input pin, at that pin's instance. Its input
# loads the net about as much as a tap or a gate's clock pin (2.4 and
# 2.3 fF), so a pad leaves the other loads of that net where they were.
proc ::scu::add_pad {name iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
}

# The pad right ahead of one input pin taken out again
proc ::scu::remove_pad {iterm} {
  set pad [scu::driver_of [$iterm getNet]]
  set input [[$pad findITerm A] getNet]
  set output [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Pads ahead of each pin, up to the reference mean of the clock pins below
# it. The first pad of each is measured, later rounds add the whole count
# that the measured delay gives, or take one out where a pin overshoots.
proc ::scu::pad_up {prefix iterms groups reference} {
  array set pins $groups
  foreach iterm $iterms {
    set key [[$iterm getInst] getName]
    set mean($key) [scu::mean_arrival $pins($key)]
    set pads($key) 0
    set delay($key) 0.0
  }
  for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    foreach iterm $iterms {
      set key [[$iterm getInst] getName]
      set shortfall [expr {$reference - $mean($key)}]
      if {$pads($key) == 0} {
        set count [expr {$shortfall > 8.0 ? 1 : 0}]
      } else {
        set count [expr {round($shortfall / $delay($key))}]
      }
      for {set i 0} {$i < $count} {incr i} {
        incr pads($key)
        scu::add_pad clkpad_${prefix}_[incr ::scu::pad_count] $iterm
      }
      if {$count < 0 && $pads($key) > 0} {
        incr pads($key) -1
        scu::remove_pad $iterm
        set count -1
      }
      set before($key) $mean($key)
      set added($key) $count
      incr changed [expr {abs($count)}]
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
    foreach iterm $iterms {
      set key [[$iterm getInst] getName]
      set mean($key) [scu::mean_arrival $pins($key)]
      if {$added($key) != 0} {
        set delay($key) [expr {max(5.0, ($mean($key) - $before($key)) / $added($key))}]
      }
    }
  }
  set result {}
  foreach iterm $iterms {
    set key [[$iterm getInst] getName]
    lappend result $key $mean($key) $pads($key)
  }
  return $result
}

set ::scu::pad_count 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Taps and gates
# ------------------------------------------------------------------------------
set taps {}
set tap_pins {}
set latest 0.0
foreach inst [$block getInsts] {
  if {[regexp {^clktap_[a-z]+[0-9]+$} [$inst getName]]} {
    set iterm [$inst findITerm A]
    set pins [scu::pins_below [[$inst findITerm Y] getNet]]
    lappend taps $iterm
    lappend tap_pins [$inst getName] $pins
    set latest [expr {max($latest, [scu::mean_arrival $pins])}]
  }
}
set gates {}
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [scu::clock_net_root [[$inst findITerm CLK] getNet]] eq $port_net} {
    lappend gates $inst
    lappend gate_pins [$inst getName] [scu::pins_below [[$inst findITerm GCLK] getNet]]
  }
}

# ------------------------------------------------------------------------------
# Region balance
# ------------------------------------------------------------------------------
# Early regions get pads ahead of their tap, up to the latest region's mean.
set all_pins {}
foreach {name mean pads} [scu::pad_up region $taps $tap_pins $latest] {
  set count [llength [dict get $tap_pins $name]]
  puts [format "clock balance: %-22s %5d registers %6.1f ps, %d pads" $name $count $mean $pads]
  set all_pins [concat $all_pins [dict get $tap_pins $name]]
}
set reference [scu::mean_arrival $all_pins]
puts [format "clock balance: ungated mean %6.1f ps" $reference]

# ------------------------------------------------------------------------------
# Gates onto the tree
# ------------------------------------------------------------------------------
# Each gate's delay to its registers is measured where it hangs. The gate
# then moves to the tree net whose arrival leads its registers by that delay
# and 8 ps more, counting 0.5 ps/um of wire to the gate, within 80 um where
# one serves. A gate that still arrives late moves again to an earlier net.
# Gates move after the region pads, which would delay a gate on a region's
# tree along with the region.
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(clktrunk_|clkbranch_|clktap_|clkmid_|clkleaf_|clkbuf_|clkpad_region)} [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[scu::clock_net_root $net] ne $port_net} {
    continue
  }
  set loads([$net getName]) 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads([$net getName])
    }
  }
  lassign [$inst getLocation] x y
  lappend candidates [list $net [scu::um $x] [scu::um $y] [scu::arrival $output]]
}

set lead 8.0
foreach gate $gates {
  set target([$gate getName]) [expr {$reference - $lead - ([scu::mean_arrival [dict get $gate_pins [$gate getName]]] \
                                      - [scu::arrival [$gate findITerm CLK]])}]
}
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach gate $gates {
    set name [$gate getName]
    if {$round > 1} {
      set late [expr {[scu::mean_arrival [dict get $gate_pins $name]] - $reference}]
      if {$late <= 2.0} {
        continue
      }
      set target($name) [expr {$target($name) - $late - $lead}]
    }
    lassign [$gate getLocation] x y
    set x [scu::um $x]
    set y [scu::um $y]
    set best ""
    foreach reach {80.0 400.0} {
      set best_arrival -inf
      foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set arrival [expr {$arrival + 0.5 * $distance}]
        if {$distance > $reach || $loads([$net getName]) >= 20 || $arrival > $target($name)} {
          continue
        }
        if {$arrival > $best_arrival} {
          set best $net
          set best_arrival $arrival
        }
      }
      if {$best ne ""} {
        break
      }
      puts "clock balance: no tree net within $reach um leads $name to $target($name) ps"
    }
    # A gate whose subtree outlasts every lead takes the earliest net that
    # has room, and arrives late by the difference
    if {$best eq ""} {
      set best_arrival inf
      foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival
        set arrival [expr {$arrival + 0.5 * (abs($net_x - $x) + abs($net_y - $y))}]
        if {$loads([$net getName]) < 20 && $arrival < $best_arrival} {
          set best $net
          set best_arrival $arrival
        }
      }
      if {$best ne ""} {
        puts [format "clock balance: %s takes the earliest net %s, %.1f ps after its target" \
          $name [$best getName] [expr {$best_arrival - $target($name)}]]
      }
    }
    if {$best eq ""} {
      error "clock balance: no tree net leads $name to $target($name) ps"
    }
    set iterm [$gate findITerm CLK]
    if {[info exists loads([[$iterm getNet] getName])]} {
      incr loads([[$iterm getNet] getName]) -1
    }
    $iterm disconnect
    $iterm connect $best
    incr loads([$best getName])
    incr moved
    puts [format "clock balance: round %d %-44s to %6.1f ps on %s (%.1f ps)" $round $name \
            $target($name) [$best getName] $best_arrival]
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Gate balance
# ------------------------------------------------------------------------------
set gate_clocks {}
foreach gate $gates {
  lappend gate_clocks [$gate findITerm CLK]
}
foreach {name mean pads} [scu::pad_up gate $gate_clocks $gate_pins $reference] {
  puts [format "clock balance: %-44s %5d registers %+6.1f ps, %d pads" $name \
          [llength [dict get $gate_pins $name]] [expr {$mean - $reference}] $pads]
}
