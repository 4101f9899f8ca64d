# ==============================================================================
# clock_post.tcl
# Gate balance, SRAM clocks and timing repair after the tree
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

source $::env(SCU_ROOT)/flow/clock_gates.tcl
source $::env(SCU_ROOT)/flow/clock_sram.tcl

set block [ord::get_db_block]
set max_leaf_loads 24
set_propagated_clock [all_clocks]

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
# Gate balance on the stock tree
# ------------------------------------------------------------------------------
# The tree builder hangs the clock gates on a macro tree of their own and
# delays the register tree to match it, which leaves the gated groups' mean
# arrivals from 50 ps ahead of the ungated registers to 50 ps behind them
# (run 15). Each gate moves to the ungated net that best leads its subtree,
# and the buffers and dummy loads that are then left idle on the ungated
# tree are removed. SCU_GATE_BALANCE = 0 leaves the tree as built.
set gate_wire_delay 0.3
set gate_reach      60.0
set gate_tolerance  5.0
set gate_net_loads  8
if {$::env(SCU_CLOCK_TREE) eq "stock" && (![info exists ::env(SCU_GATE_BALANCE)] || $::env(SCU_GATE_BALANCE))} {
  puts "clock_post: [scu::remove_ungated_dummies core_clk] dummy loads removed from the ungated tree"
  scu::balance_clock_gates core_clk 3 $gate_wire_delay $gate_reach $gate_net_loads $gate_tolerance
  puts "clock_post: [scu::remove_idle_buffers core_clk] idle clock buffers removed"
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The SRAM clock pins, taken off the tree before it was built, are driven
# through buffers of their own from the ungated tree, so that they arrive
# with the registers on either side of each SRAM. In run 15 the nearest
# ungated register's leaf clocked the record SRAM 90 ps after its write
# data's launchers, and hold repair then cost the write data its setup.
# SCU_SRAM_CLOCK_LEAD (ps) puts the SRAM clocks that much earlier. The
# designed tree makes the SRAM clock pins sinks of its regions and leaves
# none here.
set sram_lead       0.0
set sram_reach      120.0
set sram_wire_delay 0.5
if {[info exists ::env(SCU_SRAM_CLOCK_LEAD)]} {
  set sram_lead $::env(SCU_SRAM_CLOCK_LEAD)
}
set srams {}
foreach entry $::scu_sram_clocks {
  lappend srams [lindex $entry 0]
}
if {[llength $srams] > 0} {
  scu::attach_sram_clocks $srams core_clk $sram_lead $sram_wire_delay $sram_reach $max_leaf_loads \
    BUFx8_ASAP7_75t_L 25.0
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
