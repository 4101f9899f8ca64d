# ==============================================================================
# clock_post.tcl
# SRAM clocks onto the register tree, then timing repair
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of the nearest register on the same
# clock, so it arrives with the registers that talk to it. A leaf that already
# drives the fanout limit's 24 pins is passed over: run 08's nearest leaf had
# 24 registers and reached 25 with the SRAM (clkbuf_7_39__f_core_clk_regs).
proc ::scu::clock_net_root {net} {
  while {1} {
    set driver [scu::driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [$input getNet]
  }
}

set max_leaf_loads 24
foreach entry $::scu_sram_clocks {
  lassign $entry sram root_name
  set root [$block findNet $root_name]
  set box [$sram getBBox]
  set pin_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best NULL
  set best_distance inf
  foreach flop [scu::instances_of SDFH*] {
    set clock [[$flop findITerm CLK] getNet]
    if {[scu::clock_net_root $clock] ne $root} {
      continue
    }
    if {[llength [$clock getITerms]] - 1 >= $max_leaf_loads} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best $root
  }
  [$sram findITerm clk] connect $best
}

# ------------------------------------------------------------------------------
# Registers on branch nets
# ------------------------------------------------------------------------------
# The tree builder can leave a register on a branch net, beside the buffers
# that feed its leaves. Run 10's plane/g_slot[2].entry[81] hung on the branch
# net of slot_clk[2] (a BUFx8 driving eight leaf buffers up to 60 um away) and
# its clock pin saw 127.6 ps of slew at TT against sign-off's 60 ps; it was the
# only register of the block on a branch net. Each such register moves to the
# output net of the nearest buffer on its branch whose leaf is under the
# fanout limit, so it is clocked with the registers round it.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set branch_buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend branch_buffers $inst
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $branch_buffers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance inf
    foreach buffer $branch_buffers {
      set leaf [[$buffer findITerm Y] getNet]
      if {$leaf eq "NULL" || [llength [$leaf getITerms]] - 1 >= $max_leaf_loads} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      puts "clock_post: [[$iterm getInst] getName] stays on branch net [$net getName]: every leaf is full"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts "clock_post: [[$iterm getInst] getName] moved from branch net [$net getName] to [$best getName]"
    incr moved
  }
}
puts "clock_post: $moved registers moved from branch nets to leaves"

# ------------------------------------------------------------------------------
# Designed tree balance
# ------------------------------------------------------------------------------
if {$::env(SCU_CLOCK_TREE) eq "designed"} {
  source $::env(SCU_ROOT)/flow/clock_balance.tcl
}

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------
puts "clock_post: [scu::split_clock_nets 24 clksplit] clock nets split"

# ------------------------------------------------------------------------------
# Timing repair against the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists, then setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(SCU_ROOT)/flow/gyula_scu.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
