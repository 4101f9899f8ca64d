# ==============================================================================
# clock_tree.tcl
# Designed core clock tree, a trial outside the flow
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc ::scu::clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# One clock buffer at (x, y) um from input net to a new output net
proc ::scu::clock_buffer {name cell x y input} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setSourceType TIMING
  $inst setLocation [scu::dbu $x] [scu::dbu $y]
  $inst setPlacementStatus PLACED
  set output [scu::clock_net $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters from one point to another, vertical leg first, the last one
# standing at the far end
proc ::scu::clock_chain {name cell from to input max_hop} {
  lassign $from x0 y0
  lassign $to x1 y1
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set hops [expr {max(1, int(ceil($length / $max_hop)))}]
  set net $input
  for {set i 1} {$i <= $hops} {incr i} {
    set along [expr {$length * $i / $hops}]
    if {$along <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
      set y $y1
    }
    set suffix [expr {$i == $hops ? "" : "_$i"}]
    set net [scu::clock_buffer $name$suffix $cell $x $y $net]
  }
  return $net
}

# A buffer ahead of one input pin, at that pin's instance
proc ::scu::clock_pad {name cell iterm} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  set output [scu::clock_buffer $name $cell [scu::um $x] [scu::um $y] $net]
  $iterm connect $output
}

proc ::scu::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::scu::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Pads for a shortfall: whole pads below it in the first round, then one
# more while it exceeds half a pad
proc ::scu::pad_count {shortfall pad_delay round} {
  if {$round == 1} {
    return [expr {max(0, int(floor($shortfall / $pad_delay)))}]
  }
  return [expr {$shortfall > $pad_delay / 2 ? 1 : 0}]
}

proc ::scu::inside {inst box} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  set x [scu::um $x]
  set y [scu::um $y]
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# ------------------------------------------------------------------------------
# Regions and trunk
# ------------------------------------------------------------------------------
# Each region gets one tap at the centroid of its registers, and the tree
# builder grows a tree below each tap. The trunk shares one spine from the
# south entry to a hub in the southwest corner. Repeaters stand at most 80 um
# apart. On run 08's placement a BUFx16f hop of 40 to 60 um took 41 to 48 ps
# at SS with the platform's clock wire values, about 1 ps/um.
set trunk_cell   BUFx16f_ASAP7_75t_L
set max_hop      80.0

#         node            x       y   parent
set nodes {
          hub         109.0    62.0   entry
          west_hub    100.0   134.0   hub
          west_corner  14.0   140.0   west_hub
          west_foot    68.0   150.0   west_hub
          south_hub   160.0    62.0   hub
}

# The first region that holds a register takes it. The registers in the
# three columns beside the vertex banks (west edge, middle channel and east
# of the banks) get taps of their own, fed up each column, because a tree
# from the arm's centroid reaches them last.
set h  $::scu::half
set q  [expr {$::scu::half / 2}]
set b  $::scu::box
set s  200.0
#          region        x0    y0    x1   y1    node
set regions [list \
  west_edge   [list 0    176.0 20.0 $b]  west_corner \
  west_middle [list 54.0 176.0 82.0 $b]  west_foot \
  west_east   [list 116.0 176.0 $h  $b]  west_hub \
  west_a      [list 0    $h    $q   $b]  west_hub \
  west_b      [list $q   $h    $h   $b]  west_hub \
  southwest_a [list 0    0     $q   $h]  hub \
  southwest_b [list $q   0     $h   $h]  hub \
  south_a     [list $h   0     $s   $h]  south_hub \
  south_b     [list $s   0     $b   $h]  south_hub]

# ------------------------------------------------------------------------------
# Sinks off the port net
# ------------------------------------------------------------------------------
# Clock gates leave the port net until the region trees are built, because
# on a tap net the tree builder would put them on a macro tree of their own.
set port_net [[$block findBTerm core_clk] getNet]
set ::scu::tree_regions $regions
set ::scu::gate_clocks {}
set gated_nets {}
array unset ::scu::region_sinks
foreach {region box node} $regions {
  set ::scu::region_sinks($region) {}
}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend ::scu::gate_clocks $iterm
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    $iterm disconnect
    continue
  }
  foreach {region box node} $regions {
    if {[scu::inside $inst $box]} {
      lappend ::scu::region_sinks($region) $iterm
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry [list [scu::um [$port_box xMin]] [expr {$::scu::core_bottom + 1.0}]]
set entry_net [scu::clock_buffer clktrunk_entry BUFx24_ASAP7_75t_L {*}$entry $port_net]
set place(entry) $entry
set drive(entry) $entry_net
foreach {node x y parent} $nodes {
  set place($node) [list $x $y]
  set drive($node) [scu::clock_chain clktrunk_$node $trunk_cell $place($parent) $place($node) \
                      $drive($parent) $max_hop]
}

set ::scu::tap_nets {}
foreach {region box node} $regions {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $::scu::region_sinks($region) {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $::scu::region_sinks($region)]
  set tap($region) [list [scu::um [expr {$sum_x / $count}]] [scu::um [expr {$sum_y / $count}]]]
  set tap_net [scu::clock_chain clktap_$region $trunk_cell $place($node) $tap($region) \
                 $drive($node) $max_hop]
  foreach iterm $::scu::region_sinks($region) {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend ::scu::tap_nets [$tap_net getName]
  puts [format "clock tree: tap %-10s %5d registers at %6.1f %6.1f" $region $count {*}$tap($region)]
}

# ------------------------------------------------------------------------------
# Region, gated and ring trees
# ------------------------------------------------------------------------------
# The stock clock_tree_synthesis call of the flow builds them. Its arguments
# are set here, since the tap and gated nets are only known once the trunk
# stands, and the stock call follows this hook.
set clock_nets [concat $::scu::tap_nets ring_clk]
foreach net $gated_nets {
  lappend clock_nets [$net getName]
}
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets] -sink_clustering_enable \
                       -buf_list $::env(CTS_BUF_LIST)]

# ------------------------------------------------------------------------------
# Balance after the tree builder
# ------------------------------------------------------------------------------
# Called by the post-tree hook, once the region and gated trees exist
proc ::scu::balance_clock_tree {} {
  set block [ord::get_db_block]
  set pad_cell BUFx4_ASAP7_75t_L
  set regions $::scu::tree_regions
  set gate_clocks $::scu::gate_clocks

  # Region balance
  # Balancing reads the platform's clock wire values, which came within 20 ps
  # of run 08's extracted mean arrival, where M5 alone would read the long
  # trunk hops short.
  set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
  estimate_parasitics -placement

  foreach {region box node} $regions {
    set pins($region) {}
    foreach iterm $::scu::region_sinks($region) {
      lappend pins($region) [scu::sta_pin $iterm]
    }
  }

  # Early regions get pads ahead of their tap buffer, one round at a time, up
  # to the latest region's first mean. Each pad's delay is measured as it goes
  # in, so the last step rounds to the nearest pad.
  set reference 0.0
  foreach {region box node} $regions {
    set mean($region) [scu::mean_arrival $pins($region)]
    set pad_delay($region) 25.0
    set reference [expr {max($reference, $mean($region))}]
  }
  for {set round 1} {$round <= 6} {incr round} {
    array unset padded
    foreach {region box node} $regions {
      puts [format "clock tree: round %d %-12s mean %6.1f ps" $round $region $mean($region)]
      set pads [scu::pad_count [expr {$reference - $mean($region)}] $pad_delay($region) $round]
      for {set i 1} {$i <= $pads} {incr i} {
        set tap_input [[$block findInst clktap_$region] findITerm A]
        scu::clock_pad clkpad_${region}_${round}_$i $pad_cell $tap_input
      }
      if {$pads > 0} {
        set padded($region) $pads
      }
    }
    if {[array size padded] == 0} {
      break
    }
    estimate_parasitics -placement
    foreach region [array names padded] {
      set before $mean($region)
      set mean($region) [scu::mean_arrival $pins($region)]
      set pad_delay($region) [expr {max(5.0, ($mean($region) - $before) / $padded($region))}]
    }
  }
  set all_pins {}
  foreach {region box node} $regions {
    set all_pins [concat $all_pins $pins($region)]
  }
  set reference [scu::mean_arrival $all_pins]
  puts [format "clock tree: ungated mean %6.1f ps" $reference]

  # Gate balance
  # Each clock gate joins the region tree at the net whose arrival best leads
  # the registers by the gate's own subtree delay, and pads make up the rest.
  # A first connection at the region's tap measures that subtree delay.
  foreach iterm $gate_clocks {
    set inst [$iterm getInst]
    foreach {region box node} $regions {
      if {[scu::inside $inst $box]} {
        $iterm connect [[[$block findInst clktap_$region] findITerm Y] getNet]
        break
      }
    }
  }
  estimate_parasitics -placement

  array set gate_pins {}
  foreach iterm $gate_clocks {
    set gclk [[[$iterm getInst] findITerm GCLK] getNet]
    set gate_pins($iterm) {}
    set stack [list $gclk]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set output [[$load getInst] getFirstOutput]
        if {[regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        } else {
          lappend gate_pins($iterm) [scu::sta_pin $load]
        }
      }
    }
    set subtree($iterm) [expr {[scu::mean_arrival $gate_pins($iterm)] \
                                 - [get_property [scu::sta_pin $iterm] arrival_max_rise]}]
  }

  # Candidate nets of the ungated tree, with their drivers and arrivals
  set candidates {}
  set stack {}
  foreach name $::scu::tap_nets {
    lappend stack [$block findNet $name]
  }
  foreach inst [$block getInsts] {
    if {[string match clktrunk_* [$inst getName]] || [string match clktap_* [$inst getName]]} {
      lappend stack [[$inst findITerm Y] getNet]
    }
  }
  array set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    set driver [scu::driver_of $net]
    set loads 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      incr loads
      set output [[$load getInst] getFirstOutput]
      if {[regexp {^BUF} [[[$load getInst] getMaster] getName]] && $output ne "NULL" \
            && [$output getNet] ne "NULL"} {
        lappend stack [$output getNet]
      }
    }
    set arrival [get_property [scu::sta_pin [$driver findITerm Y]] arrival_max_rise]
    lassign [$driver getLocation] x y
    lappend candidates [list $net [scu::um $x] [scu::um $y] $arrival $loads]
  }

  # The wire from a candidate's driver to the gate is counted at 1 ps/um, about
  # what the trunk hops cost.
  foreach iterm $gate_clocks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [scu::um $x]
    set y [scu::um $y]
    set target [expr {$reference - $subtree($iterm)}]
    set best ""
    foreach reach {50.0 100.0 150.0} {
      set best_arrival -1.0
      foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival loads
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set arrival [expr {$arrival + $distance}]
        if {$distance > $reach || $loads >= 24 || $arrival > $target - 5.0} {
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
    }

    # A gate whose subtree outlasts every nearby lead takes the earliest net
    if {$best eq ""} {
      set best_arrival inf
      foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival loads
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set arrival [expr {$arrival + $distance}]
        if {$distance <= 150.0 && $loads < 24 && $arrival < $best_arrival} {
          set best $net
          set best_arrival $arrival
        }
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "clock tree: gate %-44s subtree %6.1f target %6.1f on %s (%.1f)" \
            [$inst getName] $subtree($iterm) $target [$best getName] $best_arrival]
  }
  estimate_parasitics -placement

  set index 0
  foreach iterm $gate_clocks {
    incr index
    set number($iterm) $index
    set gated($iterm) [scu::mean_arrival $gate_pins($iterm)]
    set pad_delay($iterm) 25.0
  }
  for {set round 1} {$round <= 6} {incr round} {
    array unset padded
    foreach iterm $gate_clocks {
      set pads [scu::pad_count [expr {$reference - $gated($iterm)}] $pad_delay($iterm) $round]
      for {set i 1} {$i <= $pads} {incr i} {
        scu::clock_pad clkpad_gate$number($iterm)_${round}_$i $pad_cell $iterm
      }
      if {$pads > 0} {
        set padded($iterm) $pads
      }
    }
    if {[array size padded] == 0} {
      break
    }
    estimate_parasitics -placement
    foreach iterm [array names padded] {
      set before $gated($iterm)
      set gated($iterm) [scu::mean_arrival $gate_pins($iterm)]
      set pad_delay($iterm) [expr {max(5.0, ($gated($iterm) - $before) / $padded($iterm))}]
    }
  }
  foreach iterm $gate_clocks {
    puts [format "clock tree: gate %-44s %+6.1f ps" [[$iterm getInst] getName] \
            [expr {$gated($iterm) - $reference}]]
  }

  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
