# ==============================================================================
# setup.tcl
# Outline geometry and shared helpers for the flow
# ==============================================================================

namespace eval scu {}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The bounding box is square with its northeast quarter removed. Every figure
# is in um, and the notch corner lies at (half, half).
set ::scu::box    $::env(SCU_BOX_UM)
set ::scu::margin $::env(SCU_MARGIN_UM)
set ::scu::half   [expr {$::scu::box / 2.0}]

set ::scu::core_left   $::scu::margin
set ::scu::core_bottom $::scu::margin
set ::scu::core_right  [expr {$::scu::box - $::scu::margin}]
set ::scu::core_top    [expr {$::scu::box - $::scu::margin}]
set ::scu::notch_x     [expr {$::scu::half - $::scu::margin}]
set ::scu::notch_y     [expr {$::scu::half - $::scu::margin}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc ::scu::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::scu::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round down to a multiple of step, both in um
proc ::scu::snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instances whose master matches a glob, sorted by name
proc ::scu::instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The instance that drives a net, or NULL
proc ::scu::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set ::scu::vertex_sram fakeram_256x128
set ::scu::record_sram fakeram7_64x256
