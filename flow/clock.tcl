# ==============================================================================
# clock.tcl
# Clock tree settings and SRAM clock pins
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5
# at about 19, which overstates the insertion delay the tree builder balances.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, which costs hold buffers on every SRAM input. The SRAM clock
# pins are taken off the clock nets here and join the register tree after it
# is built.
set ::scu_sram_clocks {}
foreach sram [concat [scu::instances_of $scu::vertex_sram] [scu::instances_of $scu::record_sram]] {
  set pin [$sram findITerm clk]
  lappend ::scu_sram_clocks [list $sram [[$pin getNet] getName]]
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Designed core_clk tree
# ------------------------------------------------------------------------------
if {$::env(SCU_CLOCK_TREE) eq "designed"} {
  source $::env(SCU_ROOT)/flow/clock_tree.tcl
} elseif {$::env(SCU_CLOCK_TREE) ne "stock"} {
  error "SCU_CLOCK_TREE is '$::env(SCU_CLOCK_TREE)', not designed or stock"
}
