# ==============================================================================
# clock_sram.tcl
# SRAM clock pins onto the ungated tree by arrival
# ==============================================================================

# ------------------------------------------------------------------------------
# Registers that talk to an SRAM
# ------------------------------------------------------------------------------
# Clock pins of the registers that launch the SRAM's inputs and capture its
# outputs, found through the logic between them
proc ::scu::sram_neighbours {sram} {
  set inputs {}
  set outputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [scu::timing_pin $iterm]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [scu::timing_pin $iterm]
    }
  }
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [scu::is_register [$iterm getInst]]} {
      lappend launch [[$iterm getInst] findITerm CLK]
    }
  }
  set capture {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [scu::is_register [$iterm getInst]]} {
      lappend capture [[$iterm getInst] findITerm CLK]
    }
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

# ------------------------------------------------------------------------------
# Attachment
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own, placed at the driver of the
# ungated net that feeds it, so that the tree sees one buffer input and the
# buffer drives the long wire and the pin's 25 fF. That net is the one
# whose arrival, plus the buffer and the wire to the pin, comes nearest the
# mean arrival of the registers that launch the SRAM's inputs and capture
# its outputs, less an optional lead (ps). Each register counts once. Later
# rounds aim off by the error that the last one measured, which the long
# wire makes large.
proc ::scu::attach_sram_clocks {srams port lead wire_delay reach load_limit buffer_cell buffer_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  estimate_parasitics -placement
  set index 0
  foreach sram $srams {
    lassign [scu::sram_neighbours $sram] launch capture
    set neighbours($sram) [lsort -unique [concat $launch $capture]]
    if {[llength $neighbours($sram)] == 0} {
      error "attach_sram_clocks: no registers found around [$sram getName]"
    }
    puts [format "clock_sram: %s, %d launching and %d capturing registers" \
            [$sram getName] [llength $launch] [llength $capture]]

    set pin [$sram findITerm clk]
    set buffer [odb::dbInst_create $block $master clksram_$index]
    $buffer setSourceType TIMING
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clksram_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set input($sram) [$buffer findITerm A]
    incr index
  }

  for {set round 1} {$round <= 3} {incr round} {
    set candidates {}
    foreach candidate [scu::clock_candidates $port] {
      if {![string match clk*_net [[lindex $candidate 0] getName]]} {
        lappend candidates $candidate
      }
    }
    foreach sram $srams {
      set pin [$sram findITerm clk]
      set target [expr {[scu::mean_arrival_of $neighbours($sram)] - $lead}]
      lassign [scu::pin_point $pin] x y
      set aim [expr {$target - $buffer_delay}]
      set current [$input($sram) getNet]
      if {$current ne "NULL"} {
        set output [[scu::driver_of $current] getFirstOutput]
        lassign [scu::pin_point $output] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set error [expr {[scu::arrival $pin] - [scu::arrival $output] - $wire_delay * $distance}]
        set aim [expr {$target - $error}]
      }
      lassign [scu::nearest_arrival $candidates $x $y $aim $wire_delay $reach $load_limit \
                 $current] net estimate
      if {$net eq "NULL"} {
        error "attach_sram_clocks: no ungated net within $reach um of [$sram getName]"
      }
      if {$net ne $current} {
        if {$current ne "NULL"} {
          $input($sram) disconnect
        }
        $input($sram) connect $net
        lassign [[scu::driver_of $net] getLocation] net_x net_y
        [$input($sram) getInst] setLocation $net_x [expr {$net_y + [scu::dbu 0.27]}]
        set position [lsearch -exact -index 0 $candidates $net]
        lset candidates $position 4 [expr {[lindex $candidates $position 4] + 1}]
      }
    }
    estimate_parasitics -placement
    foreach sram $srams {
      set pin [$sram findITerm clk]
      set mean [scu::mean_arrival_of $neighbours($sram)]
      puts [format "clock_sram: round %d %-40s from %-32s clock %6.1f ps, registers %6.1f ps" \
              $round [$sram getName] [[$input($sram) getNet] getName] [scu::arrival $pin] $mean]
    }
  }
}
