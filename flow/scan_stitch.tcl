# ==============================================================================
# scan_stitch.tcl
# Stitches the scan chains by placement
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

set core_chains  15
set strip_height 8.64
set reset_ports  {core_rst_n ring_rst_n}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------
proc ::scu::is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc ::scu::input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port that clocks a pin, through buffers and clock gates
proc ::scu::clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scu::driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_in [$driver findITerm CLK]
    if {$clock_in eq "NULL"} {
      set clock_in [scu::input_of $driver]
    }
    set net [$clock_in getNet]
  }
  return ""
}

# The clock gate that a clock pin hangs behind, through buffers, or ""
proc ::scu::clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [scu::driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[scu::input_of $driver] getNet]
  }
  return ""
}

# What drives a pin through buffers and inverters: a port name or an instance
proc ::scu::data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scu::driver_of $net]
    if {$driver eq "NULL" || ![scu::is_buffer $driver]} {
      return $driver
    }
    set net [[scu::input_of $driver] getNet]
  }
  return NULL
}

proc ::scu::qn_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Flops by domain
# ------------------------------------------------------------------------------
set domain [dict create core_clk {} ring_clk {}]
set clock_of [dict create]
foreach flop [scu::instances_of SDFH*] {
  set clock [scu::clock_port [$flop findITerm CLK]]
  if {![dict exists $domain $clock]} {
    error "[$flop getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domain $clock $flop
  dict set clock_of $flop $clock
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------
# A first stage samples a reset pin or a flop of the other clock. Each first
# stage is stitched straight into its own second stage, so no chain ends on
# it and the metastable flop feeds nothing but the next flop.
set second_of [dict create]
set first_stages {}
foreach flop [dict keys $clock_of] {
  set source [scu::data_source [$flop findITerm D]]
  if {$source in $reset_ports} {
    lappend first_stages $flop
  } elseif {[dict exists $clock_of $source] &&
            [dict get $clock_of $source] ne [dict get $clock_of $flop]} {
    lappend first_stages $flop
  }
}
foreach flop [dict keys $clock_of] {
  set source [scu::data_source [$flop findITerm D]]
  if {$source in $first_stages} {
    dict set second_of $source $flop
  }
}
# A flop that samples held data of the other clock under a qualified
# crossing (the configuration's pending set) has no second stage. It joins
# no pair, but no chain ends on it either. A reset synchronizer always has
# its second stage.
set captures {}
foreach first $first_stages {
  if {[dict exists $second_of $first]} {
    continue
  }
  if {[scu::data_source [$first findITerm D]] in $reset_ports} {
    error "reset synchronizer stage [$first getName] has no second stage"
  }
  lappend captures $first
}
set seconds [dict values $second_of]
puts "scan stitch: [dict size $second_of] synchronizer pairs, [llength $captures] capture flops of held data"

# ------------------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------------------
# Flops are visited in horizontal strips, west to east and back, so that each
# chain is a compact band. A synchronizer pair moves as one unit.
proc ::scu::serpentine {flops seconds second_of strip} {
  set keyed {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    lassign [$flop getLocation] x y
    set row [expr {int([scu::um $y] / $strip)}]
    set along [expr {$row % 2 ? -[scu::um $x] : [scu::um $x]}]
    set unit [list $flop]
    if {[dict exists $second_of $flop]} {
      lappend unit [dict get $second_of $flop]
    }
    lappend keyed [list $row $along $unit]
  }
  set order {}
  foreach entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

# Cuts an order into chains whose lengths differ by one flop at most. A cut
# that would end a chain on a first stage moves that pair one place earlier,
# and one that would end it on a capture flop takes the next free flop in.
proc ::scu::cut {order count first_stages seconds captures} {
  set total [llength $order]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count - 1}]
    if {[lindex $order $end] in $captures} {
      # The next flop that is no stage of a crossing ends the chain instead
      set next [expr {$end + 1}]
      while {$next < $total && ([lindex $order $next] in $first_stages ||
             [lindex $order $next] in $seconds)} {
        incr next
      }
      if {$next == $total} {
        error "no flop after [[lindex $order $end] getName] can end chain $chain"
      }
      set single [lindex $order $next]
      set order [linsert [lreplace $order $next $next] $end $single]
    } elseif {[lindex $order $end] in $first_stages} {
      set before [expr {$end - 1}]
      while {$before >= $start && ([lindex $order $before] in $first_stages ||
             [lindex $order [expr {$before - 1}]] in $first_stages)} {
        incr before -1
      }
      set single [lindex $order $before]
      set order [lreplace $order $before [expr {$end + 1}] \
                   {*}[lrange $order [expr {$before + 1}] [expr {$end + 1}]] $single]
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# The net behind an input port, past the port buffer if there is one
proc ::scu::port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scu::is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Drives an output port from a chain's last flop. A port buffer is kept and
# its input moved. Where the port had none (its tie cell drove it), one is
# placed at the port: the last flop often drives logic as well, and a port on
# such a net fails sign-off's port-buffer check (scan_out[1], [3], [8] and
# [15] in run 10).
proc ::scu::drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [scu::driver_of $port_net]}]
  if {$driver ne "NULL" && [scu::is_buffer $driver]} {
    set input [scu::input_of $driver]
    $input disconnect
    $input connect $net
    return
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer_name "[string map {[ _ ] {}} $name]_buffer"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm disconnect
  $bterm connect $output
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {min(max([$box xMin], [scu::dbu $::scu::core_left]), [scu::dbu $::scu::core_right] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [scu::dbu $::scu::core_bottom]), [scu::dbu $::scu::core_top] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Flops behind one clock gate stay together. The tree balances a gated
# branch against the free registers only coarsely, and at the fast corner a
# chain hop from a free register into a gated one met up to 70 ps of skew
# (run 08), which hold repair then padded hop by hop for over an hour. So
# each gate's flops form one run of the order, serpentine inside, the gated
# runs ordered by their centroids, and the free registers follow: a chain
# crosses between clock groups only where one run ends.
proc ::scu::grouped_order {flops seconds second_of strip} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [scu::clock_gate [$flop findITerm CLK]] $flop
  }
  set keyed {}
  dict for {gate members} $groups {
    if {$gate eq ""} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sx [expr {$sx + [scu::um $x]}]
      set sy [expr {$sy + [scu::um $y]}]
    }
    set n [llength $members]
    set row [expr {int($sy / $n / $strip)}]
    set along [expr {$row % 2 ? -$sx / $n : $sx / $n}]
    lappend keyed [list $row $along $gate]
  }
  set order {}
  foreach entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] {
    set gate [lindex $entry 2]
    lappend order {*}[scu::serpentine [dict get $groups $gate] $seconds $second_of $strip]
    puts "scan_stitch: [llength [dict get $groups $gate]] flops behind $gate"
  }
  if {[dict exists $groups ""]} {
    lappend order {*}[scu::serpentine [dict get $groups ""] $seconds $second_of $strip]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# SCAN_ORDER (flow/config.mk) chooses: 'placement', one serpentine over all
# core_clk flops, as run 08 was routed and signed off; or 'grouped', each
# clock gate's flops together (run 08S: 8,387 hold buffers at the tree instead
# of 11,151), which no routed run has used yet.
if {$::env(SCAN_ORDER) eq "grouped"} {
  set core_order [scu::grouped_order [dict get $domain core_clk] $seconds $second_of $strip_height]
} elseif {$::env(SCAN_ORDER) eq "placement"} {
  set core_order [scu::serpentine [dict get $domain core_clk] $seconds $second_of $strip_height]
} else {
  error "scan_stitch: SCAN_ORDER is '$::env(SCAN_ORDER)', not 'placement' or 'grouped'"
}
set ring_order [scu::serpentine [dict get $domain ring_clk] $seconds $second_of $strip_height]

set chains [scu::cut $core_order $core_chains $first_stages $seconds $captures]
lappend chains {*}[scu::cut $ring_order 1 $first_stages $seconds $captures]

set chain 0
foreach flops $chains {
  set net [scu::port_net scan_in\[$chain\]]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [scu::qn_net $flop]
  }
  scu::drive_port scan_out\[$chain\] $net
  puts "scan_stitch: chain $chain holds [llength $flops] flops"
  incr chain
}

# ------------------------------------------------------------------------------
# Ties left without a load
# ------------------------------------------------------------------------------
foreach tie [scu::instances_of TIE*] {
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
