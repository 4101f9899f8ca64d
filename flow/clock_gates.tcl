# ==============================================================================
# clock_gates.tcl
# Clock gates balanced on the ungated core clock tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Pins and arrivals
# ------------------------------------------------------------------------------
proc ::scu::timing_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::scu::arrival {iterm} {
  return [get_property [scu::timing_pin $iterm] arrival_max_rise]
}

proc ::scu::mean_of {values} {
  if {[llength $values] == 0} {
    error "mean_of: no values"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ::scu::mean_arrival_of {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [scu::arrival $iterm]
  }
  return [scu::mean_of $arrivals]
}

# Centre of a pin's shapes in um
proc ::scu::pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [scu::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [scu::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ::scu::is_clock_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc ::scu::is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# ------------------------------------------------------------------------------
# Tree walks
# ------------------------------------------------------------------------------
# Input pins that a net reaches through clock buffers: registers, gates,
# macros and dummy loads
proc ::scu::clock_sinks {net} {
  set sinks {}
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
      if {[scu::is_clock_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stack [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Nets of the ungated tree below a port: every net that the port reaches
# through clock buffers, the port net itself left out
proc ::scu::ungated_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[scu::is_clock_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend stack [$output getNet]
      }
    }
  }
  return $nets
}

# Each ungated net as {net x y arrival loads}, its place and arrival those of
# its driver's output
proc ::scu::clock_candidates {port} {
  set candidates {}
  foreach net [scu::ungated_nets $port] {
    set output NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    lassign [scu::pin_point $output] x y
    lappend candidates [list $net $x $y [scu::arrival $output] $loads]
  }
  return $candidates
}

# Names of the ungated nets that lead to registers or macros, from each of
# them up to the port
proc ::scu::register_nets {port} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach iterm [scu::clock_sinks [[$block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    if {![scu::is_register $inst] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    while {![dict exists $names [$net getName]]} {
      set driver [scu::driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      dict set names [$net getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  return $names
}

# The candidate net whose arrival, plus the wire to (x, y) at wire_delay
# ps/um, comes nearest the target, within reach um and under the load limit
proc ::scu::nearest_arrival {candidates x y target wire_delay reach load_limit {current NULL}} {
  set best NULL
  set best_error inf
  set best_arrival 0.0
  foreach candidate $candidates {
    lassign $candidate net net_x net_y arrival loads
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance > $reach || ($loads >= $load_limit && $net ne $current)} {
      continue
    }
    set estimate [expr {$arrival + $wire_delay * $distance}]
    set error [expr {abs($estimate - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $estimate
    }
  }
  return [list $best $best_arrival]
}

proc ::scu::move_pin {iterm net} {
  set inst [$iterm getInst]
  set name [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $name] connect $net
}

# ------------------------------------------------------------------------------
# Dummy loads and idle buffers
# ------------------------------------------------------------------------------
# Dummy loads (clkload*) on the ungated tree balance leaves that the gate
# balance moves again anyway, and each of them switches every cycle.
proc ::scu::remove_ungated_dummies {port} {
  set removed 0
  foreach net [scu::ungated_nets $port] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkload* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  return $removed
}

# Clock buffers left without loads once the gates have moved, repeated up
# the tree
proc ::scu::remove_idle_buffers {port} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach net [scu::ungated_nets $port] {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        set driver [scu::driver_of $net]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set found 1
        break
      }
    }
  }
  return $removed
}

# ------------------------------------------------------------------------------
# Gate balance
# ------------------------------------------------------------------------------
# Each clock gate moves to the ungated net whose arrival, plus the wire to
# the gate, best leads the gate's own subtree to the mean arrival of the
# ungated registers. The subtree delay is measured where the gate stands.
# Nets that lead to registers are left out, because a gate's load there
# shifts the reference itself: on run 15's tree such moves drove the
# ungated mean from 489 to 527 ps in two rounds. Each later round corrects
# by the error that the one before measured, with the wire delay fitted to
# its moves.
proc ::scu::balance_clock_gates {port rounds wire_delay reach load_limit tolerance} {
  set block [ord::get_db_block]
  set gates {}
  set ungated {}
  foreach iterm [scu::clock_sinks [[$block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } elseif {[scu::is_register $inst]} {
      lappend ungated $iterm
    }
  }
  foreach gate $gates {
    set registers($gate) {}
    foreach sink [scu::clock_sinks [[[$gate getInst] findITerm GCLK] getNet]] {
      if {[scu::is_register [$sink getInst]]} {
        lappend registers($gate) $sink
      }
    }
  }
  puts [format "clock_gates: %d gates, %d ungated registers" [llength $gates] [llength $ungated]]

  estimate_parasitics -placement
  for {set round 1} {$round <= $rounds} {incr round} {
    set reference [scu::mean_arrival_of $ungated]
    set register_nets [scu::register_nets $port]
    set candidates {}
    foreach candidate [scu::clock_candidates $port] {
      if {![dict exists $register_nets [[lindex $candidate 0] getName]]} {
        lappend candidates $candidate
      }
    }
    set moves 0
    set fits {}
    foreach gate $gates {
      set pin_arrival [scu::arrival $gate]
      set offset [expr {[scu::mean_arrival_of $registers($gate)] - $reference}]
      if {abs($offset) <= $tolerance} {
        continue
      }
      lassign [scu::pin_point $gate] x y
      set current [$gate getNet]
      set result [scu::nearest_arrival $candidates $x $y [expr {$pin_arrival - $offset}] \
                    $wire_delay $reach $load_limit $current]
      lassign $result net estimate
      if {$net eq "NULL" || $net eq $current} {
        continue
      }
      scu::move_pin $gate $net
      set moved($gate) [list $net $estimate]
      incr moves

      # Loads of the chosen net count at once
      set index [lsearch -exact -index 0 $candidates $net]
      lset candidates $index 4 [expr {[lindex $candidates $index 4] + 1}]
    }
    puts [format "clock_gates: round %d, reference %.1f ps, %d gates moved" $round $reference $moves]

    # Wire delay from the moves just made
    estimate_parasitics -placement
    foreach gate [array names moved] {
      lassign $moved($gate) net estimate
      set output [[scu::driver_of $net] getFirstOutput]
      lassign [scu::pin_point $output] net_x net_y
      lassign [scu::pin_point $gate] x y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance > 10.0} {
        lappend fits [expr {([scu::arrival $gate] - [scu::arrival $output]) / $distance}]
      }
    }
    if {[llength $fits] >= 5} {
      set wire_delay [scu::mean_of $fits]
      puts [format "clock_gates: wire delay %.2f ps/um over %d moves" $wire_delay [llength $fits]]
    }
    array unset moved
  }

  set reference [scu::mean_arrival_of $ungated]
  set offsets {}
  set within 0
  foreach gate $gates {
    set offset [expr {[scu::mean_arrival_of $registers($gate)] - $reference}]
    lappend offsets $offset
    if {abs($offset) <= 2 * $tolerance} {
      incr within
    } elseif {abs($offset) > 4 * $tolerance} {
      puts [format "clock_gates: %-56s %+6.1f ps, pin %6.1f ps on %s" [[$gate getInst] getName] \
              $offset [scu::arrival $gate] [[$gate getNet] getName]]
    }
  }
  puts [format "clock_gates: %d of %d gated group means within %.0f ps of the ungated mean" \
          $within [llength $gates] [expr {2 * $tolerance}]]
  set offsets [lsort -real $offsets]
  puts [format "clock_gates: ungated mean %.1f ps, gated group means %+.1f to %+.1f ps from it" \
          $reference [lindex $offsets 0] [lindex $offsets end]]
  return $reference
}
