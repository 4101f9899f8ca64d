# ==============================================================================
# clock_far.tcl
# Registers far from their leaf buffer, before detailed routing
# ==============================================================================

# PRE_DETAIL_ROUTE_TCL. Sign-off holds every register's clock pin to 60 ps of
# slew at the typical corner. The tree builder clusters a gated subtree's
# registers into leaves and can leave one register of a leaf far from the
# leaf's buffer. In run 17, edge_stage/s1_y0[0] lay 77.2 um (Manhattan, between
# cell origins) from the buffer of clknet_leaf_20_edge_stage/input_clk, whose
# ten other registers lay beside it, and its clock pin saw 70.1 ps at TT after
# routing, against 20.5 to 22.0 ps on the others; output_stage/rest[314] lay
# 68.7 um from its leaf buffer and saw 51.8 ps. The next registers, at 47.5 um
# and less, saw at most 44.3 ps.
#
# Each register farther than SCU_FAR_SINK_UM (60 um) from its leaf buffer
# moves to the nearest leaf of the same subtree, where a subtree is what one
# clock gate (or the clock root) drives through clock buffers, and the leaf
# stands at the same number of buffers below it, has fewer than 24 loads, and
# lies at most half as far. The register keeps its clock gate, so its function
# and enable are unchanged. Only the nets whose pins changed are routed again,
# incrementally, with the main global route's layer settings.
#
# Timing: the move takes out the far register's branch wire, so its clock
# arrives earlier. On run 17's layout at sign-off, edge_stage/s1_y0[0] arrived
# 419.9 ps at SS and 256.7 ps at FF, and the registers of the leaf it moves to
# (clknet_leaf_19) 396.5 to 397.8 and 234.4 to 235.8: about 22 ps earlier. The
# hold slacks of the paths it launches were 47.8 ps (to s1_tag[8]/SI) and 63.6
# ps (to out_side[24]/D) at FF, and the setup slack of the paths it captures
# 0.79 ns. For output_stage/rest[314] the shift is about 10.5 ps against hold
# slacks of 25.5 ps (to rest[311]/SI) and 47.5 ps (to link_data[58]/D). Sign-off
# times the routed result.

source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set far_um [expr {[info exists ::env(SCU_FAR_SINK_UM)] ? $::env(SCU_FAR_SINK_UM) : 60}]
set max_leaf_loads 24

proc ::scu::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::scu::is_clock_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match BUFx*_ASAP7_75t_* [$master getName]]}]
}

# The net above the chain of clock buffers that drives net, and the chain's length
proc ::scu::clock_subtree_root {net} {
  set depth 0
  while 1 {
    set driver [::scu::clock_driver $net]
    if {$driver eq "NULL" || ![::scu::is_clock_buffer [$driver getInst]]} {
      return [list $net $depth]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list $net $depth]
    }
    set net [$input getNet]
    incr depth
  }
}

# Nets below root through clock buffers, each with its depth
proc ::scu::clock_subtree_nets {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    lappend found [list $net $depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[::scu::is_clock_buffer $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc ::scu::manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ------------------------------------------------------------------------------
# Far registers and their new leaves
# ------------------------------------------------------------------------------
set far_dbu [ord::microns_to_dbu $far_um]
set moves {}
set registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [::scu::clock_driver $net]
  if {$driver eq "NULL" || ![::scu::is_clock_buffer [$driver getInst]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    incr registers
    set distance [::scu::manhattan $inst [$driver getInst]]
    if {$distance <= $far_dbu} {
      continue
    }
    lassign [::scu::clock_subtree_root $net] root depth
    set best NULL
    set best_distance inf
    foreach candidate [::scu::clock_subtree_nets $root] {
      lassign $candidate leaf leaf_depth
      if {$leaf eq $net || $leaf_depth != $depth} {
        continue
      }
      set leaf_driver [::scu::clock_driver $leaf]
      if {$leaf_driver eq "NULL" || ![::scu::is_clock_buffer [$leaf_driver getInst]]} {
        continue
      }
      if {[llength [$leaf getITerms]] - 1 >= $max_leaf_loads} {
        continue
      }
      set leaf_distance [::scu::manhattan $inst [$leaf_driver getInst]]
      if {$leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    if {$best eq "NULL" || $best_distance > $distance / 2} {
      error [format "clock_far: %s lies %.1f um from its leaf buffer and no leaf of %s at depth %d is within half of that" \
               [$inst getName] [ord::dbu_to_microns $distance] [$root getName] $depth]
    }
    lappend moves [list $iterm $net $best $distance $best_distance]
  }
}
puts [format "clock_far: %d registers on clock buffers' nets, %d farther than %.1f um from their leaf buffer" \
        $registers [llength $moves] $far_um]
if {$registers == 0} {
  error "clock_far: no register found on a clock buffer's net"
}

# ------------------------------------------------------------------------------
# Moves and their global routes
# ------------------------------------------------------------------------------
if {[llength $moves] > 0} {
  # The main global route's layers and capacity; the margin strips are in the
  # database already.
  set ::scu::margins_closed 1
  source $::env(SCU_ROOT)/flow/route.tcl
  global_route -start_incremental
  foreach move $moves {
    lassign $move iterm old new distance new_distance
    $iterm disconnect
    $iterm connect $new
    puts [format "clock_far: %s/CLK moved from %s (%.1f um) to %s (%.1f um)" \
            [[$iterm getInst] getName] [$old getName] [ord::dbu_to_microns $distance] \
            [$new getName] [ord::dbu_to_microns $new_distance]]
  }
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_far.rpt
}
