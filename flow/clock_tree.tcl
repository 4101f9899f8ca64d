# ==============================================================================
# clock_tree.tcl
# Designed core_clk tree: trunk, hub, region taps and leaves
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc ::scu::location {inst} {
  set box [$inst getBBox]
  return [list [scu::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [scu::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ::scu::pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [scu::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [scu::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ::scu::centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [scu::pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# One clock buffer at (x, y) um from an input net to a new output net. Its
# source type stays that of a netlist cell, because the tree builder skips
# any net that a timing-inserted buffer of its own list drives. For the same
# reason no tap is of a cell on that list.
proc ::scu::clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [scu::dbu $x] [scu::dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters from one point to another, vertical leg first, the last one at
# the far end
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

# Split sinks into parts of about equal count, each cut across the longer
# side of their spread
proc ::scu::bisect {iterms parts} {
  if {$parts <= 1 || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [scu::pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [scu::bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                 [scu::bisect [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Half the perimeter of the box round some sinks, in um
proc ::scu::span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [scu::pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Parts wider than a limit cut in two until none is
proc ::scu::compact {parts limit} {
  set result {}
  foreach part $parts {
    if {[llength $part] > 1 && [scu::span $part] > $limit} {
      set result [concat $result [scu::compact [scu::bisect $part 2] $limit]]
    } else {
      lappend result $part
    }
  }
  return $result
}

# Buffers below a net down to leaves of at most leaf_size clock pins, each
# buffer at the centre of its sinks. Up to leaf_fanout leaves hang on one
# net, and larger groups get a mid buffer of their own. Leaves and mid
# groups wider than their span limit are cut again, so that no leaf or mid
# net runs far.
proc ::scu::fan_out {name sinks input} {
  set count [llength $sinks]
  set group [expr {$::scu::leaf_size * $::scu::leaf_fanout}]
  if {$count <= $::scu::leaf_size && ($count == 1 || [scu::span $sinks] <= $::scu::leaf_span)} {
    set net [scu::clock_buffer clkleaf_$name $::scu::leaf_cell {*}[scu::centroid $sinks] $input]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
  } elseif {$count <= $group} {
    set index 0
    set parts [scu::bisect $sinks [expr {max(2, int(ceil($count / double($::scu::leaf_size))))}]]
    foreach part [scu::compact $parts $::scu::leaf_span] {
      scu::fan_out ${name}_[incr index] $part $input
    }
  } else {
    set index 0
    set parts [scu::bisect $sinks [expr {int(ceil($count / double($group)))}]]
    foreach part [scu::compact $parts $::scu::mid_span] {
      incr index
      set net [scu::clock_buffer clkmid_${name}_$index $::scu::mid_cell {*}[scu::centroid $part] $input]
      scu::fan_out ${name}_$index $part $net
    }
  }
}

# The point whose longest Manhattan distance to a set of points is least:
# the middle of their bounding box turned by 45 degrees
proc ::scu::center {points} {
  set sums {}
  set differences {}
  foreach point $points {
    lassign $point x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] \
                           + [tcl::mathfunc::max {*}$differences]) / 2.0}]
  return [list [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]
}

proc ::scu::area_of {inst} {
  lassign [scu::location $inst] x y
  if {$y >= $::scu::half} {
    return northwest
  }
  if {$x >= $::scu::half} {
    return southeast
  }
  return southwest
}

# ------------------------------------------------------------------------------
# Sinks of the port net
# ------------------------------------------------------------------------------
set port_net [[$block findBTerm core_clk] getNet]
set gates {}
set registers {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
}

# The SRAM clock pins join the register tree as sinks of their regions, at
# their pins, so the post-tree hook has none left to place. On the nearest
# register's leaf they came 126 ps after the mean (run 15T, second try).
foreach entry $::scu_sram_clocks {
  lappend registers [[lindex $entry 0] findITerm clk]
}
set ::scu_sram_clocks {}

# ------------------------------------------------------------------------------
# Clock gates beside their registers
# ------------------------------------------------------------------------------
# Each gate stands at the centre of the clock pins that it drives, where the
# tree below it starts, and detailed placement puts it on a legal site.
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [scu::centroid $loads] x y
  $gate setLocation [scu::dbu $x] [scu::dbu $y]
  $gate setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# The ungated registers and SRAM clock pins of each area (northwest arm,
# southeast arm, southwest corner) are cut into regions of about 1,500.
set tap_registers 1500
foreach area {northwest southeast southwest} {
  set area_sinks($area) {}
}
foreach iterm $registers {
  lappend area_sinks([scu::area_of [$iterm getInst]]) $iterm
}
set regions {}
foreach area {northwest southeast southwest} {
  set parts [expr {max(1, round([llength $area_sinks($area)] / double($tap_registers)))}]
  set index 0
  foreach part [scu::bisect $area_sinks($area) $parts] {
    lappend regions [list $area$index $area $part]
    incr index
  }
}

# ------------------------------------------------------------------------------
# Trunk, branches and taps
# ------------------------------------------------------------------------------
# Each tap stands at the centre of its registers, and each branch ends where
# its longest way to a tap of its area is least. The hub stands where its
# longest way to a branch end is least, toward the notch corner from the
# south entry. Further on, the trunk that every register shares would grow
# by less than the branch to the southeast arm, which then turns back south,
# and every other region would be padded up to that branch. Repeaters stand
# at most 70 um apart, 35 to 65 ps a hop at SS on the M5 estimate.
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell   BUFx16f_ASAP7_75t_L
set max_hop    70.0

foreach region $regions {
  lassign $region name area sinks
  set tap($name) [scu::centroid $sinks]
  lappend area_taps($area) $tap($name)
}
foreach area {northwest southeast southwest} {
  set branch($area) [scu::center $area_taps($area)]
}
lassign [scu::center [list $branch(northwest) $branch(southeast) $branch(southwest)]] hub_x hub_y
if {$hub_x > $::scu::notch_x - 4.0 && $hub_y > $::scu::notch_y - 4.0} {
  set hub_x [expr {$::scu::notch_x - 4.0}]
  set hub_y [expr {$::scu::notch_y - 4.0}]
}
set hub [list $hub_x $hub_y]
puts [format "clock tree: hub at %6.1f %6.1f" {*}$hub]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry [list [scu::um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
                [expr {$::scu::core_bottom + 1.0}]]
set entry_net [scu::clock_buffer clktrunk_entry BUFx24_ASAP7_75t_L {*}$entry $port_net]
set hub_net [scu::clock_chain clktrunk_hub $trunk_cell $entry $hub $entry_net $max_hop]
foreach area {northwest southeast southwest} {
  set branch_net($area) [scu::clock_chain clkbranch_$area $trunk_cell $hub $branch($area) \
                           $hub_net $max_hop]
}

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------
# Leaves of at most 18 clock pins keep clear of the fanout limit of 24. Ten
# leaves hang on a mid buffer, so a region of 1,500 registers has a mid
# buffer and a leaf below its tap, and a gate drives one root buffer beside
# it. A leaf spans at most 30 um and a mid group 80 um, because the
# bisection alone gave a leaf along the west edge of the northwest arm that
# clocked its registers 83 ps after the mean (run 15T, second try).
set ::scu::leaf_size   18
set ::scu::leaf_fanout 10
set ::scu::leaf_span   30.0
set ::scu::mid_span    80.0
set ::scu::leaf_cell   BUFx8_ASAP7_75t_L
set ::scu::mid_cell    BUFx12_ASAP7_75t_L

foreach region $regions {
  lassign $region name area sinks
  set tap_net [scu::clock_chain clktap_$name $tap_cell $branch($area) $tap($name) \
                 $branch_net($area) $max_hop]
  scu::fan_out $name $sinks $tap_net
  puts [format "clock tree: tap %-14s %5d registers at %6.1f %6.1f" $name [llength $sinks] {*}$tap($name)]
}

set index 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  incr index
  set root_net [scu::clock_buffer clkroot_gate$index $::scu::mid_cell {*}[scu::location $gate] $gclk]
  scu::fan_out gate$index $sinks $root_net
}

# Gates hang on their area's branch until flow/clock_balance.tcl moves them
foreach gate $gates {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $branch_net([scu::area_of $gate])
}

# ------------------------------------------------------------------------------
# Tree builder arguments
# ------------------------------------------------------------------------------
# The flow's clock_tree_synthesis call follows this hook and builds only
# ring_clk's tree, with the stock arguments.
set ::env(CTS_ARGS) [list -clk_nets ring_clk -sink_clustering_enable -repair_clock_nets \
                       -buf_list $::env(CTS_BUF_LIST)]
